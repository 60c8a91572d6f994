DEUTZIA-PCC
===========

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   releases
