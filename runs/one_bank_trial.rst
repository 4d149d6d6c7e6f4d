==============
One-bank trial
==============

A scratch block held one ``fakeram_256x128`` with a rising-edge and a
falling-edge register on every input, a 4:1 read select and a capture
register, 725 cells in all. Its core was 30.78 um by 103.68 um: a 14.06 um
channel beside the bank's pin edge, and 19.68 um of full rows below the bank.
The bank was placed R0 (pins facing west) and MY (pins facing east) flush with
the core's top edge, and MX flush with the bottom edge. Each case went through
the floorplan, the power grid, placement, clock tree and global and detailed
routing. The constraints were a scratch SDC at 740.7 ps with 22 ps of setup
uncertainty and 5% derates.

1 Results
=========

The results of the three orientations are listed below. Timing is read at
global routing at the slow corner.

===========  ==========  ==========  ========  ==============  ===============
Orientation  Setup (ps)  Hold (ps)   Overflow  Signal DRC      Supply DRC
===========  ==========  ==========  ========  ==============  ===============
R0           132.0       39.5        0         0               7 (M8, M9)
MY           128.6       59.0        0         0               7 (M8, M9)
MX           137.0       42.0        0         0               7 (M8, M9)
===========  ==========  ==========  ========  ==============  ===============

2 Findings
==========

Pin access. All 267 signal pins of the bank were reached on M4 from the channel in
every orientation, and detailed routing ended with no violation on a signal
net. ``place_macro`` moves a flipped bank (MX, R180) up by 24 nm, so that its
M4 pins, which then sit 36 nm off the 48 nm track grid, land on tracks. The
floorplan therefore leaves the bottom row to that move, and sets the top row
down onto the grid itself so that it stays inside the core.

Supply. The bank's horizontal M4 stripes were joined by the core grid's M5
straps through a macro grid holding only an M4 to M5 connection.
``check_power_grid`` found every shape of VDD and VSS connected, with 657
M4 to M5 vias over the bank at a 5.4 um strap pitch::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Taps. The stock tap step put no tap inside the 12.04 um rows beside the bank
(the 14.06 um channel less a 2 um keep-out), and 33 taps in the full rows
below it. Each row piece still got a ``TAPCELL_ASAP7_75t_L`` as endcap at both
ends, and that cell is of class ``CORE WELLTAP``, so no cell in the channel is
more than about 6 um from a tap::

    [INFO TAP-0004] Inserted 768 endcaps.
    [INFO TAP-0005] Inserted 33 tapcells.

The channels of the full floorplan are therefore kept at 14.04 um, and no tap
script was written.

Supply spacing. The seven remaining violations were spacing between VDD and
VSS straps on M8 and M9. The grid generator warned that straps of that length
need 1.0 um of spacing where 0.8 um had been given::

    [WARNING PDN-9521] Spacing (0.8000 um) specified for layer M8 is less than
    the 1.0000 um that wires of 103.6800 um length need.

The block's grid uses 1.2 um. That grid has not yet been routed, so the fix is
unchecked.

3 Not checked
=============

The trial did not check the bank's timing arcs against sign-off's
extraction, the tap rule as sign-off applies it, nor IR drop.
