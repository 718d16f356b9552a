============
Zeolite-SPOL
============

Zeolite-SPOL is a full-Stokes sideband-separating spectropolarimeter for one
beam of a dual-polarization millimetre receiver, in IHP SG13G2 at 130 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release_history
