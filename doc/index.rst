MODENA-RM
=========

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system, built as one flat block in IHP SG13G2 at 112 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   models
   design_review
   integration
