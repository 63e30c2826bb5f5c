..
   ---------------------------------------------------------------------------
   integration.rst
   Notes for integrating Embrasure-CPR into the chip
   ---------------------------------------------------------------------------

================================
Embrasure-CPR Integration Notes
================================

1 Hand-off Views
================

The block is handed over as the top's database and GDS, the lane's abstract,
the UPF and the constraints. The views and the targets that build them are
listed below. A view that is not built yet is marked so.

=================== ======================================= ================
View                Path after the build                    State
=================== ======================================= ================
lane LEF            ``build/cpr_lane/cpr_lane.lef``         built
lane Liberty        ``build/cpr_lane/cpr_lane.<corner>.lib`` built
lane GDS            ``build/cpr_lane/final.gds``            built, unchecked
top database, GDS   ``build/cpr_top/final.*``               not built
UPF                 ``upf/cpr_top.upf``                     written
constraints         ``constraints/<level>.<mode>.sdc``      written
=================== ======================================= ================

2 Power
=======

``VDD`` feeds the top, ``u_lane0`` and ``u_lane1``. ``VDD_SW`` feeds
``u_lane2`` and ``u_lane3``, and the board may turn it off only while
``pwr_sw_iso`` is high (Embrasure-CPR Interface, section 7). ``VSS`` is
common. Each rail has its own bumps on a 50 um pitch, interleaved, with
``VDD_SW`` bumps over lanes 2 and 3 only.

3 Timing
========

The equalizer's ports carry 553 ps of outside delay and the demapper's
385 ps, both counted from the mean clock arrival at the block's registers.
The ring and power ports carry half the ring period. ``pwr_sw_good`` is
asynchronous and is synchronized on both clocks.
