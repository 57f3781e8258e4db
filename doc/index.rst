Hasel-DSC
=========

Hasel-DSC is a four-port, eight-slice VESA DSC 1.2a encoder for an 8K60
display controller, built in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   plan
   coding
   interface
   design_review
   integration
   release
