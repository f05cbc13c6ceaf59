Seaward-ZAE
===========

Seaward-ZAE is the zone append engine of the SSD controller, built in ASAP7 at
850 MHz as a top level and eight hardened lane partitions on an L-shaped
outline around the DRAM PHY.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
