###########################
Seabreeze-TMO Documentation
###########################

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
