.. ---------------------------------------------------------------------------
.. views_03.rst    Hand-off views of release 1.1, read back
.. ---------------------------------------------------------------------------

Hand-off Views of Release 1.1 (views_03)
========================================

1 Run
-----

The views of both ECO layouts were built by ``make metal-eco-views`` and
``make rfi-metal-eco-views`` within the ``make signoff`` of runs signoff_04
and rfi_signoff_03 (commit 465f87b), and read back as in run views_02. The
view rules of the base run in each ECO's build folder, with the ECO's
database and parasitics taken as given. The ``shift`` views are written
from ``constraints/spol_shift_capture.sdc``, which leaves ``scan_en`` free.

2 Results
---------

Every model holds 116 setup, 115 hold and 195 clock-to-output arcs and 122
input capacitances in mode ``func``, and 119 setup and 117 hold arcs in
``shift``, where release 1.0 had 117 setup and 115 hold. The new arcs are
the setup and hold of ``scan_en`` against ``clk`` and ``s_axi_aclk``, and
none of the flat timing's arcs is missing. The abstracts hold 321 pins,
equal to the final DEF's in name, layer and place. The table below gives
the read-back of the port checks of each mode and corner against the
block's flat timing, 620 in ``func`` and 624 in ``shift``.

==================  ====================  ====================
Mode, corner        Base (ns)             Final revision (ns)
==================  ====================  ====================
func, slow          +0.0063 / -0.0002     +0.0066 / -0.0002
func, fast          +0.0025 / -0.0001     +0.0015 / -0.0001
shift, slow         +0.0063 / -0.0002     +0.0066 / -0.0002
shift, fast         +0.0025 / -0.0001     +0.0015 / -0.0001
==================  ====================  ====================

Each cell gives the model's most pessimistic and most optimistic
difference. The netlist, SPEF and SDC read alone give the worst slacks
below, which agree with the sign-off runs within 0.5 ps::

    base   func slow setup +0.2987, fast hold +0.0892
    final  func slow setup +0.3848, fast hold +0.1273

3 Not Checked
-------------

``test_mode`` is held by case analysis in both modes, so no model times
it, and ``scan_en`` is held at 0 in the functional models. The typical
corner's models were built but not compared, and the abstract was not
checked beyond its pins.
