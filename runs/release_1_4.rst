..
   ---------------------------------------------------------------------------
   release_1_4.rst
   Hold recovery and sign-off of release 1.4
   ---------------------------------------------------------------------------

=========================================================
Release 1.4: Hold Recovery, Runs r74 to r84
=========================================================

1 Breakdown
===========

Release 1.4 is a new base built from the RTL of release 1.3, which it
replaces as the hand-off base and as the base of the next metal-only
ECO. Its RTL and testbench are those of release 1.3. Only the flow, the
lane's constraints and the lane's sign-off budgets change.

Release 1.3 (commit 9e3500b, runs r73l and r73) held 9,667 hold buffers
in the top and 1,266 in each lane. The breakdown of that release at the
workload (``runs/hold_power_r73.rst``) found three things that set the
order of the work below.

* The hold buffers draw 0.19 mW in the top and 0.038 mW in each lane,
  0.34 mW in all, because the workload switches their nets in under 2%
  of cycles. The 2.7 mW that the power target asks for cannot come from
  them. The clock tree's buffers draw 6.1 mW in the top and 4.8 mW in
  each lane, and the flip-flops 14.2 and 11.2 mW.
* The input groups need most of their buffers. At a floor of +5 ps the
  top's ``eq_data`` registers need 3,468 of their 4,043 and the lane's
  ``in_symbols`` 625 of 945, with the buffers of release 1.3. The
  surplus sat on the lanes' outputs into the east strip and on the scan
  inputs, about 4,400 buffers.
* The routed repair's surplus (1,699 buffers in the top for 3 ends under
  its margin, 222 in each lane for 2) came from the router's hold repair
  itself, which pads ends that already meet the margin narrowly. The
  order in which that repair reads the SDC moves its setup reading by
  4.6 ps and not the count.

The readings of each stage were set against sign-off's per end
(``runs/hold_margins_r73.rst``), and the hold floor and each stage's
margin are derived from them in the timing constraints, section 3.1.

2 Changes
=========

Each change below gives its cause and the run that judged it. The trial
runs r74 to r77 and r79 to r83 were made in a scratch copy of commit
5fefd02 with the changes of the row and those above it.

* Every hold repair keeps nothing in hand at ends that meet its margin
  (the hook ``hold_options``, ``tools/README.rst``, section 6). In run
  r74, with the 10 ps margins of release 1.3, the lane held 971 buffers
  and the top 5,375.
* The routed repair writes its extraction, reads it back for each corner
  and reads the SDC on it, so that the port budgets stand on the same
  register as in the final timing (R6-10). Its setup reading of the
  ``eq_data`` paths then follows the final one.
* Each stage's hold repair aims at its derived margin (lane 9.5, 10.0,
  8.5 and 7.5 ps, top 8.0, 8.5, 7.0 and 6.0 ps) in place of 10 ps, and
  may use the kit's delay cells, which give 2.6 times a BUFx2's delay at
  the fast corner for 1.4 times its area (run r75).
* A last stage at each level (``flow/hold_finish.tcl``) repairs hold on
  the final extractor's parasitics, which repeat sign-off within 0.2 ps.
  In run r74 the routed repair left 139 ends of ``skid_data`` under
  5.5 ps and one at -0.8 ps, because the router's extraction gave a
  clock trunk of the east strip a 10.7 ps shorter Elmore delay (21.5
  against 32.2 ps on the same wires). In run r75 the last stage took the
  top from -4.8 ps to +6.2 ps with 555 buffers.
* The lane counts on 30 ps of the top's hold at its ``sym_`` and ``st_``
  inputs (timing constraints, section 5.1), where release 1.3 read
  86.9 ps of hold slack on the top's side of those pins. The lane's
  ``in_symbols`` registers took 945 buffers at a minimum delay of 0, and
  the whole lane held 287 at 30 ps (run r75). The lane's sign-off budgets
  follow (``signoff/cpr_lane.toml``), since the port check of run r78l
  failed on the new minimum delay against the old budget.
* The removed hold buffers were RVT cells, so at the same SLVT count the
  SLVT share rose, to 7.7% in the lane and 11.1% in the top (run r75).
  The last stage gives SLVT cells with over 140 ps (lane) or 110 ps (top)
  of setup slack at every pin their RVT twins and takes back any twin on
  a path under 38 or 12 ps of setup. In run r77 that swapped 936 cells in
  the lane and 2,596 in the top, to shares of 6.2% and 7.5%.
* The hold trim stays at the top. Without it (run r76) the top met setup
  by 8.1 ps at ``eq_data[648]``, under the 10.2 ps that it keeps, because
  the ``eq_data`` registers need about 75 ps of added delay for hold at
  the fast corner inside a setup window that holds the top's worst paths.
  With it no ``eq_data`` path was among the worst ten (run r75), and the
  top read +16.2 ps (run r77). Its comment in ``flow/hold_trim.tcl``
  gives that cause.
* The lane's clock tree takes BUFx8 leaves in place of BUFx12f, which the
  breakdown names as the largest share of power after the flip-flops and
  SRAMs. Its buffers drew 4.82 mW at default activity in run r77l and
  4.54 mW in run r79l. BUFx6f leaves (run r80l, 4.61 mW) and RVT BUFx8
  leaves (run r81l, 5.01 mW, 36.5 ps of setup) did worse. The top keeps
  its tree: with BUFx8 leaves there (run r82) its buffers drew 5.77 mW
  against 5.61 mW in run r78 and its setup fell to 9.4 ps.

No clock-tree offset was taken against a hold need. The ``eq_data``
band's hold buffers sit inside the setup window of the top's worst paths,
so an earlier clock there would spend that setup, and the lane boundary
was served by the lane's hold budget at its inputs, which costs nothing
on the lane's ``out_`` paths. Scan-input hold was not met by chain order
within a leaf. The hold buffers that drive a scan input fell with the
changes above, from 973 to 134 in the top and from 127 to 18 in the lane
(last buffer of each chain, counted in ``final.def``).

The trial runs are listed below with the flow's final reading at each
level, which repeats sign-off's hold within 0.2 ps (timing constraints,
section 3.1). Buffers are the instances named ``hold*`` in ``final.def``.

===== ====================================== ========== ========= ======= ======
Run   Change                                 Setup (ps) Hold (ps) Buffers SLVT
===== ====================================== ========== ========= ======= ======
r74l  nothing in hand, SDC on extraction     +37.6      +9.5      971     -
r74   nothing in hand, SDC on extraction     +9.9       -0.8      5,375   10.8%
r75l  delay cells, margins, budget, last     +40.2      +8.3      287     7.7%
      stage
r75   delay cells, margins, last stage       +8.2       +6.2      2,894   11.1%
r76   setup kept by the last stage, no trim  +8.1       +6.1      3,003   11.0%
r77l  SLVT twins                             +40.2      +8.3      285     6.2%
r77   SLVT twins, trim again                 +16.2      +6.2      2,178   7.5%
r79l  BUFx8 clock leaves                     +41.8      +8.1      284     5.9%
r80l  BUFx6f clock leaves                    +40.3      +8.9      -       6.1%
r81l  RVT BUFx8 clock leaves                 +36.5      +9.6      -       6.3%
r82   top's tree on BUFx8 leaves, on r79l    +9.4       +6.2      2,534   8.5%
r83   top's own tree, on r79l                +11.8      +6.2      2,808   8.4%
===== ====================================== ========== ========= ======= ======

The setup of run r75 was held by one path from ``rst_n`` into
``skid_valid``, which the last stage had given two hold buffers. From run
r76 on, the last stage keeps 12 ps (top) and 38 ps (lane) of setup slack.

3 Runs
======

3.1 Commit 7c3978f, Runs r78l and r78
-------------------------------------

A clean clone of commit 7c3978f, with the changes of section 2 up to the
SLVT twins and the hold trim, ran ``make signoff THREADS=10
SIGNOFF_FLAGS=--record``. The lane failed sign-off on its port budgets
alone::

   FAIL  sdc          18 of 20 items passed, 498 s
           fail input_delay/func: st_gain[0], st_gain[10], st_gain[11] and 388 more: [0.03, 0.2979] ns against the mean clock arrival at SS (min at most 0, max at least 0.29785)
   SIGNOFF FAIL cpr_lane (not signed off): 25 passed; failed: sdc

The top passed every check but ``levels``, which failed on the lane's
report. The lane read +40.3 ps of setup and +10.3 ps of hold and drew
35.88 mW. The top read +12.8 ps and +6.1 ps, drew 177.63 mW in all,
and its clock pins reached 53.7 ps of slew. Commit 82e108c gives the
lane's sign-off budgets the 30 ps minimum delay of ``sym_`` and ``st_``
and the lane's clock tree its BUFx8 leaves. Sign-off's port check passed
on that configuration alone before the next run (20 of 20 items).

3.2 Commit fbec2c0, Runs r84l and r84
-------------------------------------

A clean clone of commit 82e108c with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``, which laid out both levels
at eight threads, and the last lines of its sign-off read::

   SIGNOFF PASS cpr_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks passed, 23 of 23: isolation, the power intent
check, the four-state runs, scan shift through 8 lane and 41 top chains,
flat timing in 12 of 12 sessions, equivalence of both levels synthesized
and routed, the worst setup ends by region and the floorplan checks of
both levels. ``make eco-base-manifest`` then wrote the hashes of the 15
start files to ``eco/base.manifest``, and commit fbec2c0 adds that file
and the figures of the run in ``runs/signoff.csv``, and nothing else.
``make eco-start`` found the start equal to the new manifest, ``make
eco-start-check-bad`` saw the check stop on a moved DEF instance and on a
moved GDS shape and on nothing else, ``make
handoff`` wrote 36 views (9 marked as estimates) and ``make
integration-tables`` the tables of the integration notes from the same
layouts. A flow of commit fbec2c0 at four threads in another clone gave
the same 15 start files.

``signoff run --release`` on the same layouts then gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's mutants were 27 of 30 and 15 of 20 control, the top's 26 of 30
and 20 of 20, with coverage of 100% and 100% in the lane and 97.9% and
97.1% in the top, as at release 1.3.

The layouts hold their hold buffers as below, by the stage whose repair
left them in the final database.

======== ============================= ============= =============
Level    Stage                         Release 1.3   Release 1.4
======== ============================= ============= =============
cpr_top  repair after the clock tree   3,997         2,033
cpr_top  repair after global routing   3,978         389
cpr_top  repair on the routed database 1,692         386
cpr_top  all                           9,667         2,808
cpr_lane repair after the clock tree   950           267
cpr_lane repair after global routing   94            15
cpr_lane repair on the routed database 222           2
cpr_lane all                           1,266         284
======== ============================= ============= =============

The top's 386 after routing are 129 from the routed repair and 257 from
the last stage. The hold trim removed 73 older buffers and gave 282 their
SLVT twins. The last stage gave 916 SLVT cells of the
lane and 2,095 of the top their RVT twins. Of the 2,808 top buffers 2,704
are delay cells, and of the lane's 284, 270.

4 Figures
=========

The targets of the release are set against release 1.3 below, each from
sign-off or the floorplan check of the runs named, and the hold buffers
from ``final.def``.

=============================== ====================== ====================== =========================
Figure                          Release 1.3 (r73l/r73) Release 1.4 (r84l/r84) Target
=============================== ====================== ====================== =========================
Power, whole design             178.23 mW              176.83 mW              at most 175.5 mW, missed
Power, lane                     35.93 mW               35.61 mW               at most 35.6 mW, missed
Hold buffers, top               9,667                  2,808                  at most 4,833
Hold buffers, each lane         1,266                  284                    at most 633
Setup, lane                     +38.9 ps               +41.8 ps               at least +36.9 ps
Setup, top                      +12.2 ps               +11.9 ps               at least +10.2 ps
Hold, lane (every mode)         +14.5 ps               +9.1 ps                at least +7.0 ps
Hold, top (every mode)          +11.7 ps               +6.2 ps                at least +5.5 ps
Hold, flat (every mode)         +11.6 ps (r72)         +6.2 ps                at least +5.5 ps
SLVT share, lane                7.1%                   5.9%                   no higher
SLVT share, top                 10.0%                  8.4%                   no higher
Cell area, lane                 9,183 um2              9,103 um2
Cell area, top                  9,664 um2              9,240 um2
Flat setup                      +12.1 ps (r72)         +6.8 ps
=============================== ====================== ====================== =========================

Sign-off's power groups at the workload are listed below in mW. The top's
macro power counts each lane at its own run's power.

==================== ========== ========== ========== ==========
Group                Lane r73l  Lane r84l  Top r73    Top r84
==================== ========== ========== ========== ==========
total                35.934     35.609     178.228    176.831
internal             21.128     20.938     23.191     23.157
switching            4.387      4.261      4.924      4.885
leakage              0.419      0.409      0.376      0.355
clock                4.830      4.542      6.155      6.202
sequential           11.267     11.264     14.311     14.313
combinational        1.513      1.478      1.443      1.301
macro                18.325     18.325     156.318    155.015
==================== ========== ========== ========== ==========

The hold buffers drew 0.1914 mW in the top and 0.0382 mW in each lane at
release 1.3 and 0.0270 and 0.0055 mW at release 1.4, by sign-off's
per-instance power, so their removal saved 0.30 mW of the whole design's
1.40 mW. The lane's clock buffers drew 4.830 mW and now 4.542 mW, so the
clock leaves saved 1.15 mW over the four lanes, while the top's clock
rose by 0.05 mW. The power targets stay open after three attempts of
their own, each well short: the hold buffers at their cause (runs r75 to
r77, 35.88 mW and 177.63 mW at sign-off in run r78), the SLVT twins
(leakage, 0.01 mW a lane), and the lane's clock leaves (run r84). A
further trial with twins down to 70 ps of slack (run r85l) gave 1,679
twins for about 5 uW less leakage at default activity and 3.8 ps less
setup, and was not taken. The rest of the power lies in the flip-flops'
clock pins, the clock nets' load and the SRAMs, which no hold change
reaches.

CI from a clean clone of commit 9cc5354 with an empty HOME passed 24 of
24 steps in 23 min 51 s. It runs at eight threads from that commit on,
since at four threads the same steps took 35 min 27 s on commit 7784398,
over the 30 minutes that CI is held to.

5 Not Run or Not Checked
========================

* The trial runs r74 to r77 and r79 to r83 read the flow's final timing,
  not sign-off's. Only runs r78 and r84 were signed off.
* Power in the trials was read at default activity (clock buffers and
  leakage only), not at the workload.
* The cause of the flat setup of +6.8 ps inside lane 0 was not traced,
  and neither were the ends of the joint-input reading (-2.9 ps).
* The router's extraction of the east strip's clock trunk was compared
  with the final extractor on one net only.
* Scan chains were not reordered within clock leaves to meet scan-input
  hold.
* No metal-only ECO was run on the new base, so the floor's ECO
  allowance rests on the estimate of the margins study.
* The SRAM views are typical only, so figures that touch them are
  estimates.
