Itasca-SCE
==========

A 16-engine symmetric-cipher array in ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   isa
   interface
   integration
   design_review
