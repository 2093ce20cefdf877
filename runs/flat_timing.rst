.. =====================================================================
.. flat_timing.rst
.. First flat timing and skew of both routed levels
.. =====================================================================

================================================
First flat timing and skew of both routed levels
================================================

1. Runs
=======

``make check-flat-timing`` and ``make check-skew`` link the routed partition
netlist into all four instances of the routed top, read the top's SPEF and
the partition's SPEF into each instance by path, and time the ``func`` and
``shift`` modes at SS and FF with the top's SDC. Each mode and corner is a
session of its own and took about four minutes. The partition is run
``part-route-316e84d`` in both trials. The first trial used the top of run
``top-route-64113c7`` and the checks of commit 64113c7. The second used the
top of run ``top-route-4281e4d`` and the checks of commit ee2b4e2. Slack on
an SRAM path rests on the typical-only SRAM views and is an estimate.

2. First trial
==============

The check failed on three counts::

    func ss    hold   WNS      -8.1 ps  TNS       -14.2 ps  FAIL
    func ff    hold   WNS     -10.5 ps  TNS       -82.2 ps  FAIL
    shift ss   clock sinks 83660, timed 11746  FAIL
    (every session)  unannotated drivers 78  FAIL

The hold misses run from the top's input ports into the spine, for example
``scan_in[5]`` to ``u_spine.u_eos.u_sound_rsqrt.seed_1[26]``. The port
budgets count from the register with the mean clock arrival. Timed flat, that
register lies in a partition at 391 ps, while the spine's registers are
clocked at about 500 ps, so the inputs arrive early against them. Sign-off of
the top alone, which sees no partition register, passed those paths. The
cause is the offset between the levels' trees, which the top's clock step
now removes (run record "Top level: first routing, full sign-off and clock
balance", section 3).

The 78 drivers without parasitics are the unused sum and carry outputs of
full and half adders, whose nets have no load and no wire. The check now
counts only drivers whose net has a load.

In the ``shift`` mode the SDC holds ``scan_en`` at 1, which reaches the test
enable of every clock gate. The timer then passes no edge through the gates,
and 71,914 registers behind them were untimed. The check now holds only the
scan cells' ``SE`` pins in that mode.

3. Second trial
===============

The check passed. Its summary is listed below.

=========  ==========  ==========  ===============  =============
Session    Setup WNS   Hold WNS    Sinks timed      Unannotated
=========  ==========  ==========  ===============  =============
func SS    +21.8 ps    +21.3 ps    83,660 of 83,660 0 (78 no load)
func FF    +353.6 ps   +4.8 ps     83,660 of 83,660 0 (78 no load)
shift SS   +5,130.7 ps +21.3 ps    83,660 of 83,660 0 (78 no load)
shift FF   +5,486.8 ps +4.8 ps     83,660 of 83,660 0 (78 no load)
=========  ==========  ==========  ===============  =============

The 83,660 clock sinks are 4 x 19,304 partition registers, 6,404 spine
registers and 20 SRAM clock pins. The worst setup path lies inside a
partition (``u_hseq.pair_j_record`` to ``u_pair_front``), as in the
partition's own sign-off. The worst hold path at FF runs inside
``u_part_se`` from ``u_fill.write_data[229]`` to a bank SRAM and is an
estimate. The worst hold path at SS now runs inside the spine, from
``u_eos`` to ``u_arbiter``, at +21.3 ps.

The skew across both levels is listed below for both tops.

==========  ============================  ============================
Corner      top-route-64113c7             top-route-4281e4d
==========  ============================  ============================
SS          80.8 ps                       85.5 ps
FF          63.3 ps                       53.2 ps
==========  ============================  ============================

The latest sinks at SS are the partitions' SRAM clock pins (560.5 ps), and
the earliest a spine register (475.1 ps), against a limit of 100 ps.

4. Not run
==========

Flat timing reads the router's SPEF of each level, not the sign-off
command's extraction. The trial is not part of the sign-off command, which
times the top with the partition's views.
