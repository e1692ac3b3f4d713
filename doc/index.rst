Dordogne-BGE
============

.. toctree::
   :maxdepth: 2

   specification
   microarchitecture
   implementation
   interface
   integration
   design_review
