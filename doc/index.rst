BeiDou B3I acquisition engine
=============================

The engine acquires BeiDou B3I signals near the noise floor on an LFE5U-85F.
It captures 1.435 s of baseband into two SRAMs after a PPS edge and searches
the capture for one satellite at a time, reporting the code phase against the
PPS sample, the Doppler bin, the peak and the noise floor over SPI.

.. toctree::
   :maxdepth: 2

   overview
   pass_structure
   datapath
   interface
   clocks_resets
   sram_protocol
   protection
   verification
   design_review
