Boyle-DIR
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   integration
   design_review
   budgets
   floorplan
   floorplan_top
   verification
   checks
