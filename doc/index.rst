Eavesdrop-SIC canceller
=======================

The iterative interference canceller of the spread-ALOHA gateway burst demodulator, one block of sky130hd logic
and nine SRAM macros at 81.92 MHz, delivered as revision A0 and the metal-only revision B1.

.. toctree::
   :maxdepth: 1

   architecture
   interface
   datapath
   ordering
   clocking
   floorplan
   verification
   integration
   design_review
