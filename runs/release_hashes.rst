=============================================
Release hashes of both releases
=============================================

Skipper-DCP has two releases built from one checkout: release 1.1, the
1.35 GHz grade (``make GRADE=1350 eco1``), and release 2.0, the 1.5 GHz grade
(``make GRADE=1500 final``), released at commit ``52f5c9b``. Each has a hash
file in ``runs/`` with the SHA-256 of its final netlists and DEFs, and ``make
release_hashes`` rebuilds both releases and compares them with their files.
It runs in CI after both grades' targets, so it has nothing left to build
there. Release 2.1, the low-power revision, joined the check later
(section 6). Every run below used 8 threads, one flow run at a time, on
2026-12-24. The runs of sections 2 and 3 used the Makefile of commit
``693a36b`` before it was committed, except the last run of section 2, which
ran on the commit itself.

1 Hash file of release 2.0
==========================

``make release_hashes_write RELEASE=2.0 GRADE=1500`` at commit ``b65bc96``
built the grade from synthesis to the final views in an empty build folder
in 3 minutes 30 seconds, and wrote the hashes below to
``runs/release_2.0.sha256``.

============================================  ====================================================================
File                                          SHA-256
============================================  ====================================================================
``build/skipper_dcp_1500-lanes10/final.v``    ``accfca55b21f8716f0b9882c9ba354cf0178c0cd2fd3076bd0d3b69af5afd5f8``
``build/skipper_dcp_1500-lanes10/final.def``  ``42fa362522f98885a3ac42250a73bbe8fe6c0b56fc266667e37c2a19825fa311``
============================================  ====================================================================

``sha256sum --strict -c runs/release_2.0.sha256`` read both files as OK in
the clean clone of ``52f5c9b``, whose build passed sign-off, and in the main
checkout's build of the grade. The netlist's hash is also the one that the
manifest of the grade's signed-off package lists for ``skipper_dcp.v``.

The target builds the release's goal first and then hashes its files, and
``scripts/release_hashes.sh`` reads the written file back before it replaces
the old one. Each bad input below was tried once and refused before any
stage ran.

============================================  ===================================================
Input                                         Message
============================================  ===================================================
``RELEASE=9.9``                               ``RELEASE is '9.9', not one of 1.1 2.0``
``RELEASE=2.0`` without ``GRADE``             ``release 2.0 is GRADE=1500, not 1350``
``RELEASE=2.0 GRADE=1500 ECO_HOLD_MARGIN=6``  ``settings on the command line: ECO_HOLD_MARGIN=6``
``THREADS=4`` in the environment              ``THREADS is 4, not 8``
``RELEASE=2.0 GRADE=1500 THREADS=4``          ``settings on the command line: THREADS=4``
script, missing file                          ``build/nothing/final.v is missing or empty``
script, absolute path                         ``/etc/passwd is not a path inside the repository``
============================================  ===================================================

2 Both releases
===============

``make release_hashes`` built release 1.1 through ECO 1 from an empty build
folder and found release 2.0 up to date. It took 3 minutes 50 seconds and
printed::

   build/skipper_dcp-lanes10/final.v: OK
   build/skipper_dcp-lanes10/final.def: OK
   build/skipper_dcp-lanes10-eco1/final.v: OK
   build/skipper_dcp-lanes10-eco1/final.def: OK
   build/skipper_dcp_1500-lanes10/final.v: OK
   build/skipper_dcp_1500-lanes10/final.def: OK

At commit ``693a36b`` the same target rebuilt nothing and passed again in
3.9 seconds. Every release is checked whatever the others gave. With a third
release ``9.9`` added on the command line, which has no grade, releases 1.1
and 2.0 passed and the target ended with::

   release_hashes: failed: release_hashes_9.9

``make -n test`` lists the GRADE=1350 targets, the GRADE=1500 targets and
then ``make release_hashes``, in that order.

3 Release 2.0 with a changed setting
====================================

The grade's build of section 1 was checked, then rebuilt with 6 ps of hold
margin in the routed repair (``ECO_HOLD_MARGIN=6`` on the command line, 5 ps
in the release) and checked, then rebuilt with the release's settings and
checked again. The runs are listed below.

===  =============================================  ==========================  ========  =====
Run  Command                                        Stages redone               Result    Time
===  =============================================  ==========================  ========  =====
1    ``make release_hashes_2.0``                    none                        2 OK      1.5 s
2    ``make release_hashes_2.0 ECO_HOLD_MARGIN=6``  routed repair, final views  2 FAILED  52 s
3    ``make release_hashes_2.0``                    routed repair, final views  2 OK      59 s
===  =============================================  ==========================  ========  =====

Run 2 printed::

   build/skipper_dcp_1500-lanes10/final.v: FAILED
   build/skipper_dcp_1500-lanes10/final.def: FAILED
   sha256sum: WARNING: 2 computed checksums did NOT match
   make: *** [Makefile:399: release_hashes_2.0] Error 1

The extra picosecond of margin changed the routed repair's work, though not
its worst hold. Its figures are compared below, read from the stage's report
(``eco.rpt``).

==================================  ====================  ====================
Figure                              5 ps (release)        6 ps
==================================  ====================  ====================
Hold endpoints below the margin     317                   320
Hold buffers added                  2,113                 2,198
Cells resized for hold              555                   591
Nets touched                        6,452                 6,920
Worst hold after repair, shift, FF  7.1 ps                7.1 ps
``final.v`` (first 16)              ``accfca55b21f8716``  ``b5b6cea1d22b8457``
``final.def`` (first 16)            ``42fa362522f98885``  ``023d04b1b82c2a46``
==================================  ====================  ====================

Run 3 gave both released hashes again, so the repair repeats exactly at the
release's settings.

4 Copied build folder
=====================

The first attempt at section 1 reused a copy of the main checkout's build
folder of the grade (``cp -a``) and failed. The stamps of global route, the
routed repair and the final views name the flow's scripts by absolute path,
so those stages are redone in any other checkout. The flow's own rules,
however, go by file times, and the checkout's scripts were newer than the
copied results, so the global route stage redid floorplan, placement and
clock tree as well inside the flow's work folder, while the project's stamps
and DEFs of those stages stayed those of main. The routed repair then met
325 hold endpoints below its margin (worst -121.9 ps in shift at SS, against
317 and -99.3 ps in a clean build) and stopped with an error when it tried
to add a buffer at the data input of the center scan-enable latch, which it
may not change.

The copy was removed, and the grade was built from an empty folder
instead. As long as the flow's rules go by file times, a build folder must
not be copied into another checkout to be built on.

5 Not run
=========

* ``make test`` and ``.ci/run`` were not run as a whole. The order of the
  recipe was read with ``make -n test`` only.
* The GRADE=lp line of ``make test`` is not added here.
* Release 1.1's check was not run with a changed setting here. It was seen
  failing with the lane fence on ("1.5 GHz grade: levers and closure",
  section 5).
* No sign-off was run.

6 Release 2.1
=============

``make release_hashes_write RELEASE=2.1 GRADE=lp`` at commit ``971499a``
(with the Makefile of ``65d215f`` before it was committed) found the
revision's build up to date and wrote ``runs/release_2.1.sha256``. The
netlist's hash equals that of ``skipper_dcp.v`` in the revision's hand-off
package, and the DEF's equals the one that the revision's sign-off record
run read, both from release commit ``780e013``.

=========================================  ====================================================================
File                                       SHA-256
=========================================  ====================================================================
``build/skipper_dcp_lp-lanes10/final.v``   ``1c415e3112347938cc1c5e7cc6b69866ab678ea2fa4e534a1728afb6cac71f5a``
``build/skipper_dcp_lp-lanes10/final.def`` ``ba9df9b78ec1b2c7eb5513ca6a04984506f114d2472cd0a644fed6f678aa3212``
=========================================  ====================================================================

At commit ``a4d835d`` the flow's settings file had new settings of the
low-power 1.5 GHz grade (all off by default), so every stage of the
revision was redone from synthesis. The check was run with a changed
setting and then as it stands, at 8 threads, beside other runs.

===  =============================================  ===========================  ========
Run  Command                                        Stages redone                Result
===  =============================================  ===========================  ========
1    ``make release_hashes_2.1 ECO_HOLD_MARGIN=7``  synthesis to final views     2 FAILED
2    ``make release_hashes_2.1``                    routed repair, final views   2 OK
===  =============================================  ===========================  ========

``make release_hashes`` now checks releases 1.1, 2.0 and 2.1 in turn.
