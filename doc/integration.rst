=================================
Skipper-DCP integration notes
=================================

1 Macro
=======

Skipper-DCP is delivered as a hard macro for ASAP7. Copies are placed in a
row, each abutting the next, so that the chain outputs on the east edge of
one copy land on the chain inputs on the west edge of the next. The views
that make builds for integration (``make handoff``) are listed below.

========================  ====================================================
View                      Contents
========================  ====================================================
``skipper_dcp.gds``       layout with the standard cells merged; the kit's
                          SRAMs have no layout
``skipper_dcp.lef``       abstract: outline, pins and obstructions
``skipper_dcp_ss.lib``    timing view at SS, 0.63 V, 100 C
``skipper_dcp_tt.lib``    timing view at TT
``skipper_dcp_ff.lib``    timing view at FF
``*_arrival.tcl``         early and late clock arrival at the registers that
                          the port budgets count from, one file a corner
``skipper_dcp.v``         routed netlist; ``_physical.v`` adds fill and taps
``skipper_dcp_*.spef``    extracted parasitics, slow and fast (ASAP7 has one
                          rule set)
``skipper_dcp.sdc``       functional constraints as the flow last read them
``func.sdc``              constraints of the functional mode
``shift.sdc``             constraints of the scan shift mode
========================  ====================================================

Each timing view was written in a session with its own corner alone, from
the functional constraints without driving cells, because a driving cell on
the clock port would be counted into every arc.

2 Outline and placement
=======================

The die is 312.336 µm wide and 195.210 µm high (60,971 µm²), with the core
2.16 µm inside it on every side. Copies are placed unrotated and unmirrored,
on the same row grid, with the west edge of each copy on the east edge of the
one before. Chain pins sit on M4 at identical offsets on both edges, so the
abutted pins touch and need no top-level wiring. Clock, reset, APB and test
pins are on the south edge on M5.

The macro obstructs M1 to M9 over its whole outline. Signals of the top level
must route around it. Routing inside the macro uses M2 to M7, and M8 and M9
carry only the supply mesh.

3 Supply
========

The macro's supply pins are the M9 straps of its mesh, 2 µm wide and running
north to south. Their centers are listed below.

=====  =================================  ==========
Net    First strap center (µm from west)  Pitch (µm)
=====  =================================  ==========
VDD    9.36                               10.8
VSS    6.16                               10.8
=====  =================================  ==========

Static drop was judged with the macro fed at bump positions, one bump a rail
every 50 µm: four rows 50 µm apart (y of 22.6, 72.6, 122.6 and 172.6 µm),
with the rails alternating every 25 µm along a row from x = 31.2 µm, each
point on the nearest strap of its rail. The sign-off configuration lists the
44 points. A top level that feeds the straps less densely must repeat the
analysis. Each SRAM was taken as 4 mW.

4 Clocks and resets
===================

``clk`` (1.35 GHz) and ``pclk`` (100 MHz) each drive their own tree from the
pin, and every copy must receive its ``clk`` edge at the same time as its
neighbours, because the chain ports of two abutted copies are timed against
the clock of each copy at its own pin. The insertion delay of each tree is in
the timing views and in the arrival files. The pair of copies was timed at SS
and FF with the views alone and flat from two routed netlists, with the clock
at both pins at the same time.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer of their own domain. The views leave them untimed,
since their bound of one core period from the pin ignores clock latency, so
the top level times its own reset tree to these pins.

5 Test
======

Scan is eight chains from ``scan_in[i]`` to ``scan_out[i]``, 2,307 or 2,308 scan flops
each, shifted with ``test_mode`` and ``scan_en`` high and both clocks
running in phase at up to 100 MHz. The chains invert from cell to cell. The
``pclk`` registers sit at the end of chain 7. ``scan_out`` is low while
``test_mode`` is low, so the scan ports of every copy can be tied or chained
at the top.
