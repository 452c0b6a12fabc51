MODENA-RM
=========

MODENA-RM is the receive redundancy manager of a dual-network ARINC 664 end
system, built as one flat block in IHP SG13G2 at 112 MHz.

This manual describes release 1.0, the design of commit e01b2bf. Its
figures come from run G, the release run of that commit, unless a figure
names another run.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   models
   design_review
