Dordogne-BGE
============

.. toctree::
   :maxdepth: 2

   specification
   microarchitecture
   implementation
   clock_plan
   interface
   integration
   design_review
   test_plan
   release_notes
