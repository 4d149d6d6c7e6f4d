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
