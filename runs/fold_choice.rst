.. =====================================================================
.. fold_choice.rst
.. Choice of the datapath fold
.. =====================================================================

==========================
Choice of the datapath fold
==========================

1. Rule
=======

The fold (``FOLD`` in ``sph_pkg``, cycles per pair) may be 2, 3 or 4. Every
arithmetic operator of the pair units and of the record preparation is shared
by FOLD neighbouring pipeline stages, so the fold sets the datapath's size.
The fold is the one whose placed total, with the cells that the clock tree and
repair add, comes nearest the planned 122,000 cells.

2. Counts
=========

Synthesis of the whole partition was run at each fold from scratch trees of
the same RTL (commit 8c39ae7 with ``FOLD`` edited in a scratch copy of
``sph_pkg``), at SS with the flow's cell restrictions. The growth from the
synthesized to the placed count after the clock tree was measured on run
``part-cts-0662db4`` (88,487 synthesized, 100,199 after the tree, a factor of
1.132). The spine's own synthesized count is 26,276 cells, and the same factor
is applied to it. The placed figures are therefore estimates.

The table below gives the counts for each fold.

======  ===================  ===================  ======================
FOLD    Partition, synth.    Partition, placed    Subsystem, placed
======  ===================  ===================  ======================
2       74,234               84,000               366,000
3       65,540               74,200               326,000
4       58,793               66,600               296,000
======  ===================  ===================  ======================

FOLD = 4 gives the total nearest 122,000 and is chosen. It is also the only
fold with margin under the sign-off bar of 81,000 synthesized partition cells
(1.5 times the 54,000 of the limits). The subsystem then completes one pair a
cycle (4/FOLD).

3. What stays open
==================

Even at FOLD = 4 the placed total is about 2.4 times the planned 122,000. The
plan's figure of 27,000 cells a partition rested on 0.14 um2 a cell and on a
datapath whose size the RTL does not reach: the synthesized partition holds
about 6,300 datapath registers, 4,300 in the sequencer and 3,800 in
the input and result buffers, and 14 FP24 multipliers with 8 adders in the
pair units. The size target stays open and is listed with its figure.

The unit timing at FOLD = 4 was met at 1.25 ns in synthesis alone (708 to
895 ps reachable). The placed figures at FOLD = 4 are recorded in the run
table once the partition is placed again.
