Dordogne-BGE
============

.. toctree::
   :maxdepth: 2

   specification
   microarchitecture
   implementation
   interface
   design_review
   test_plan
