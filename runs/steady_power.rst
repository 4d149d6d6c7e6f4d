==================================================
Power, drop and idle ratio at the steady burst
==================================================

Until this run the burst that power, static drop and the idle ratio were
judged on was the workload run's, on a history with one valid slot, so
fifteen of the sixteen taps of every bin were zero and the lanes' multipliers
barely switched. The steady run (runs/steady_workload.rst) fills the history
of all four users through the ports and then repeats the workload's idle
window and burst with sixteen valid soundings carrying Doppler. Sign-off's
power run and the idle-power check now take the steady run.

1 Method
========

The idle-power check had counted each window as the difference of two SAIF
runs from time zero. Through the fill of 1.27 ms that would have taken many
hours, so each window is now one run of the four-state simulator that counts
activity from the window's start tick and is stopped at its end, with
registers and memories starting at 0. Nothing before the window is counted,
and on the workload run the counts of every design net in the idle window
equalled those of the old method. On the synthesized netlist of the old
workload both methods gave 1.601 mW idle, 33.717 mW in the burst and 4.75%,
in 7.5 minutes against 54. The report now splits both windows by unit,
sharing each cell that carries no unit name out over the units it drives.

Sign-off's own activity run of the steady run on the final netlist had not
finished at its default time-out of 40 minutes, so the configuration sets a
patience of 3.

2 Results
=========

The synthesized netlist of commit f370fc1 (the frozen RTL's netlist) gave
the figures below at TT, in mW, standard cells alone.

===============  ===============  ===============  ===============  ===============
Unit             Idle, workload   Burst, workload  Idle, steady     Burst, steady
===============  ===============  ===============  ===============  ===============
Lanes            0.125            19.836           0.121            30.554
Peak search      0.015            5.448            0.015            5.201
Loader           0.012            2.687            0.011            2.683
History          0.058            2.618            0.059            2.626
Predictor        0.023            1.641            0.024            1.679
Chain            1.204            1.213            1.204            1.213
Other units      0.164            0.274            0.163            0.274
Total            1.601            33.717           1.597            44.230
Idle / burst     4.75%                             3.61%
===============  ===============  ===============  ===============  ===============

The lanes take 10.7 mW more in the steady burst, and the other units change
little, since the peak search, predictor and loader already handled every
bin. "Other units" holds the APB side, ingest, control, the reset
synchronizers and the ports. The final netlist with its SPEF and sign-off's power and drop gave the
figures below.

==============================  ======================  ======================
Figure                          Workload (04ec047)      Steady run (f370fc1)
==============================  ======================  ======================
Sign-off power of the burst     167.1 mW                181.1 mW
  of it SRAMs, 4 mW each        124.2 mW                124.2 mW
Static drop, VDD                2.49% (17.5 mV)         2.72% (19.0 mV)
Static drop, VSS                2.36% (16.5 mV)         2.66% (18.6 mV)
Idle, standard cells            4.910 mW                4.946 mW
Burst, standard cells           43.895 mW               58.130 mW
Idle / burst (limit 15%)        11.18%                  8.51%
Lanes in the burst              not split               37.556 mW
==============================  ======================  ======================

The sign-off figures come from the release run of ``make signoff`` in a
clean clone (runs/signoff.rst), and the idle figures from its idle-power
check on the final netlist with the slow SPEF, which took 87 minutes for the
idle window and about 95 for the burst, side by side. The drop rose by 0.23
points on VDD and stays under 3%, so the grid and the feed points were left
as they were. On the final netlist the chain's registers, which run in every
cycle, take 3.19 mW of the 4.95 mW idle, and the lanes 37.56 mW of the
58.13 mW burst. The line that decides the check was::

   idle_power: idle / burst 8.51% (limit 15%)
   idle_power: PASS

3 Not run
=========

The steady run is
not one of the bench's listed runs, so sign-off's gate-level bench does not
repeat it, and it was simulated on netlists only by the power runs.
