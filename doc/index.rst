Sutri-PFU
=========

Sutri-PFU is the stencil-then-cover path fill unit of the vector graphics
engine, built in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   design_review
   integration
   budgets
   floorplan
   model_check
   verification
   releases
   build
