=========================================================
Port-level reset, status and commit rules on every grade
=========================================================

The RTL change of commit a448a9a clears the chain output valids and
``apb_pready`` as their resets assert, gates the STATUS flags with CORE_UP,
runs the status handshake through ``presetn``, stages a commit without
waiting for pending transforms and counts a shadowed or uncovered map entry
as changed. Every grade was laid out again on it by a full run of the flow
at 8 threads, release 1.1.1 with ECO 1's reroute on top as before, and the
saturation level by a full run instead of ECO 2. This record gives the runs
that decided the flow changes and the release runs.

1 First layouts on the changed RTL
==================================

All five grades were built in a clean clone of commit 8288a5e. Each flow
ran through detailed routing with 0 router violations. The routed repair
met its margins on the 1.35 GHz, 1.5 GHz and low-power 1.5 GHz grades.
Sign-off's electrical check (``--only electrical``) then passed on those
three (19 of 19 items) but failed on the low-power revision:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst scan_enable_rise_west/A 0.3311 ns
        (at most 0.32), scan_enable_fall_west_latch/D 0.3299 ns (at most 0.32)

The repair reported the same driver (``RSZ-9430 ... such as
scan_enable_root/Y``) and could not touch it, since the ``scan_en`` tree is
kept from repair. The trunk from the root at the south pin to the three
regions' buffers and latches was already on M6 and M7 (395 µm of wire, 356
µm of it on those layers), and the root is the largest buffer, so neither a
layer range nor a larger cell was left. The saturation level's flow stopped
in placement instead:

.. code-block:: text

   Error: global_place.tcl, 78 scan_enable: rebuffer1471/A takes scan_en inverted

Timing-driven global placement had left an inverter pair on ``scan_en`` whose
second cell is a CKINV, which the tree builder did not trace as an inverter.

2 Fixes
=======

``SCAN_ENABLE_REGION_ROOTS=1`` gives the west and east regions roots of their
own beside the pin, each driving only its region's buffer and latch, with no
stage added to the enable's path. It is set for the low-power revision and
the saturation level only, so the other grades' trees are unchanged. The
tree builder traces CKINV cells as inverters, as the clock scripts do. The
placement stamp now also holds the scan stitching and ``scan_en`` scripts.
Both levels were built again in the working checkout (commit 9047e50's
files): the repair left no slew miss, and sign-off's electrical check passed
on both.

The figures before and after the fix are listed below.

====================================  ===================  ===================
Low-power revision                    one trunk            region roots
====================================  ===================  ===================
Worst slew at SS (limit 320 ps)       331.1 ps             218.4 ps
Repair's slew misses left             2                    0
Global route overflow (gcells)        14 (center band,     13 (center band)
                                      row channel)
Router violations                     0                    0
====================================  ===================  ===================

Global routing left a few horizontal overflow gcells in the center band on
the low-power grades and the 1.5 GHz grade (3 to 14), as before the change,
and the detailed router cleared them in every run.

3 Release runs
==============

The layouts of all five levels were built in a clean clone of commit
6683f51 and equal the release hashes. Each level's sign-off record was
written by ``make GRADE=... signoff_record`` in a clean clone of 2f8a544 on
the same layouts (``runs/signoff.csv``, committed at 3e13031 and cac99dd).
The low-power revision's record run lost its routing check's detailed-route
tile to the machine's memory limit (``openroad exited with -9``); its
routing check alone, run again with ``--record``, passed and wrote the same
figures. The release runs and the project checks then ran in the clone of
6683f51, fast-forwarded to cac99dd (records and the clock wire check's pin
count, neither an input of a layout).

The project checks first failed on release 1.1.1's layout in the clock wire
check: the ``clk`` port net, 2.6 µm from the M5 pin at the die edge to the
root buffer's pin, was given the allowance of one pin. The port now counts
as a pin (commit e4abb39), and the checks of every level were run again.

Four and five release runs side by side took more memory than the machine
has (each sign-off process holds 8 to 12 GB): the kernel stopped the first
release run of release 1.1.1 and the second of release 2.1.1, and a restart
of the shell that had started them stopped every run once. The runs were
started again at most three at a time, with swap added, and those of
releases 2.1.1 and 2.2.1 only after the others. Those two were still
running when every run on the machine was ended, so they were run once
more, two side by side (``make GRADE=lp signoff`` and ``make GRADE=1500lp
signoff``, 4 jobs each, 83 and 84 minutes), in the same clone
fast-forwarded to 7f352cf, whose further changes are documents and reports
only. Every result is listed below.

The release runs and project checks gave the following.

=======  ======================================  ==============================
Release  Sign-off (release bars)                 Project checks and package
=======  ======================================  ==============================
1.1.1    SIGNOFF PASS, 30 checks                 15 of 15, signed off
2.0.1    SIGNOFF PASS, 30 checks                 16 of 16, signed off
2.1.1    SIGNOFF PASS, 30 checks                 17 of 17, signed off
2.2.1    SIGNOFF PASS, 30 checks                 18 of 18, signed off
2.3.1    SIGNOFF PASS, 31 checks (16 faults)     18 of 18, signed off
=======  ======================================  ==============================

The summaries are runs/reports/signoff_summary_eco1.txt,
signoff_summary_1500.txt, signoff_summary_lp.txt, signoff_summary_1500_lp.txt
and signoff_summary_lp_eco2.txt, with the packages' manifests beside them.

Release 2.2.1's mutant check caught 17 of the 20 control mutants, against 18
at the other levels. Lane 4's ``twid_valid`` stuck at 1, which release
2.1.1's run of the same draw proved equivalent, was left unproved there and
survived. It keeps the lane's valid chain and clock gate on between rounds,
and the first tap reloads the sum, so only power changes.
