.. =====================================================================
.. sph_part_route_fold4.rst
.. Partition at FOLD 4: routing, GDS and full sign-off
.. =====================================================================

===================================================
Partition at FOLD 4: routing, GDS and full sign-off
===================================================

1. Runs
=======

Run ``part-route-316e84d`` took the partition from synthesis through
``make part-route part-gds`` with the flow of commit 316e84d and the RTL of
commit 64113c7, on eight threads. The netlist is unchanged by the RTL commits
up to 616b106, which alter only simulation checks, so the same layout serves
the sign-off runs below. Setup is repaired at SS and hold at FF, each corner
with its own SPEF. The SRAMs have a typical view only, so every slack on an
SRAM path is an estimate.

The layout starts from an outline of 3,648 sites by 660 rows (196.992 by
178.2 um), which spans 33 pitches of the M6 straps. The SRAM clock pins get
a buffer each, driven from the register tree after it is built, and the
fill cells are placed before detailed routing.

2. Results
==========

The table below gives the stage figures of run ``part-route-316e84d``. Cell
counts leave out taps, fill and decap cells.

================  ==========  ==========  ==========  =========  ===========
Stage             WNS (ps)    TNS (ps)    Hold (ps)   Cells      Utilization
================  ==========  ==========  ==========  =========  ===========
Synthesis         not timed   not timed   not timed   58,720     52.5%
Placement         +59.2       0           ideal       62,987     53.7%
Clock tree        +13.4       0           +9.9        71,314     56.0%
Global route      +15.5       0           +10.0       73,481     56.4%
Routed            +19.6       0           +4.8        73,481     56.4%
================  ==========  ==========  ==========  =========  ===========

Global routing ended with no overflow, and detailed routing with no
violation. The SLVT share of the routed cells is 9.2%. The clock tree and
hold repair added 10,494 cells between placement and global routing. The
last hold repair, at global routing, reported 2,147 buffers; counted over
every pass from the routed netlist, the hold buffers number 9,982, most of
them on scan paths (Retezat-SPH Specification, section 14.4). From synthesis
to the routed layout the cell count grew by a factor of 1.251.

3. Sign-off
===========

Three whole ``signoff run signoff/sph_part.toml`` runs were made on this
layout.

==========  =======  ======================================  ==============================
RTL         Record   Verdict                                 Failed
==========  =======  ======================================  ==============================
316e84d     no       26 checks passed, 2 failed              gatesim, record
64113c7     yes      SIGNOFF PASS, 27 checks passed           none
616b106     yes      SIGNOFF PASS, 27 checks passed           none
==========  =======  ======================================  ==============================

The first run failed gate-level simulation from a random start and from the
all-ones start, where the RTL assertion ``one_result_per_pair`` fired before
reset. The partition's netlist was correct. Its RTL assertions were judged from the
first clock edge, while the state before the first reset is arbitrary.
Commit 64113c7 starts the assertions of the pair units, the accumulator and
the spine at the first reset, and the second run passed every check. The
record check wrote the figures to ``runs/signoff.csv``.

The figures of the second run are listed below.

=========================  ================================================
Figure                     Value
=========================  ================================================
Setup slack, func SS       +30.3 ps (``u_hseq.pair_j_record`` to ``u_pair_front``)
Hold slack, func FF        +2.5 ps
Clock skew                 30.9 ps, port skew 11.8 ps, latency 233 ps
Power, workload at TT      38.2 mW
Static drop                0.233% (1.63 mV, VSS, at an SRAM clock buffer)
Coverage                   99.08% of lines, 97.83% of branches
Mutants                    26 of 30 caught (86.7%), control 19 of 20
DRC                        0 violations; 33,305 markers in stock rules
LVS                        passed (traced metal, no device extraction)
Equivalence                19,304 of 19,304 registers proved
=========================  ================================================

4. Not run
==========

DRC ran on a sample of the die's windows, as the sign-off command does, and
the SRAMs stand in the GDS as black boxes, since the kit gives them no
layout. Hold inside the partition was +2.5 ps at FF in sign-off, which is
less than the 4 to 6 ps by which flat timing of two levels can read worse.
Flat timing of both levels is recorded in ``runs/flat_timing.rst``.
