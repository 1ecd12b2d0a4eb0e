Batch unit at 49%: routing, timing and IR drop
==============================================

After three attempts at 53% had failed global routing (see the three attempt
records), the utilization was lowered until the unit routed. The outline keeps
its width of 208.3 um, which the slice columns set, and grows in height. The
fix of attempt 1 (2 um macro halos) is kept in every run below.

.. list-table:: Utilization sweep, 208.3 um wide
   :header-rows: 1

   * - Utilization
     - Height (um)
     - Total overflow (tracks)
     - Gcell edges short
     - Result
   * - 53%
     - 44.55
     - 40,204
     - 945
     - global routing fails
   * - 50%
     - 46.98
     - 29,584
     - 98
     - global routing fails
   * - 50%, final settings
     - 46.98
     - 24,224
     - 0
     - 976 router violations
   * - 49%
     - 48.06
     - 15,803
     - 0
     - routes with no violation
   * - 48%
     - 48.87
     - 14,303
     - 0
     - global routing passes
   * - 47%
     - 49.95
     - 9,665
     - 0
     - global routing passes

49% is the highest utilization that routes. The die grows by 3.5 um in
height with it.

Closure at 49%
--------------

Four faults came up on the routed unit at 49% and were fixed in turn.

The clock tree spent 138 ps of skew (latency 210 to 348 ps), and left the input
register 60 ps before the mean clock arrival from which the port budgets
count, so the east column's inputs missed setup by 22 ps. The batch unit now
builds its tree with ``-max_skew 30`` (``CTS_ARGS``), which gave 17 to 22 ps.

Timing repair after the tree and timing-driven placement hung logic directly
on some input ports (``ol1_valid``, ``ol3_valid``, ``ol3_last``), which breaks
sign-off's port buffer rule. Turning off buffer removal did not help and left
95 router violations. The unit's own global placement hook now puts a buffer
in front of any logic on an input port's net (nine ports in this run) and marks
every port net as not to be touched.

Sign-off's static IR drop reached 1.84% against the 0.8% limit, 12.9 mV at
the middle of a staging file. The analysis draws each file's current (about
8 mW from its Liberty and the 2.0 mW allowance) at one point, and the core
grid crosses each 8.4 um wide file with one M5 strap. The macro grid now adds
M5 strap pairs every 1.62 um over the macros of this unit
(``PDN_MACRO_M5_PITCH``), which brought the drop to 0.57%.

The last run sets ``SETUP_SLACK_MARGIN = 10`` and ``HOLD_SLACK_MARGIN = 20``
for the unit, because the flow's estimate of the east column's long input
paths stood 8 ps above sign-off's.

The tree builder gave latencies of 210.4 to 348.0 ps (137.7 ps of skew)
before the bound and 274.2 to 290.9 ps (16.6 ps) with it, with at most 45 ps
of slew at a register.

.. code-block:: text

   Buffered 9 more input ports
   Held 2767 port nets to their buffers
   fail drop/VDD: 1.8406 % (at most 0.8), 12.9 mV at u_stage.g_lane[4].u_regfile.u_macro
   pass drop/VDD: 0.57329 % (at most 0.8), 4.01 mV at u_stage.g_lane[0].u_regfile.u_macro

.. list-table:: Runs at 49%
   :header-rows: 1

   * - Run
     - Change
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Router violations
     - Fault left
   * - 3
     - 49% outline
     - -22.0
     - +11.2
     - 0
     - setup, tree skew
   * - 4
     - bounded tree skew
     - +8.9
     - +10.9
     - 0
     - three unbuffered ports
   * - 5
     - no buffer removal
     - not reached
     - not reached
     - 95
     - reverted
   * - 6
     - port nets held
     - +7.3
     - +4.9
     - 0
     - IR drop 1.84%
   * - 7
     - M5 straps over the macros
     - -4.8
     - +2.4
     - 0
     - setup
   * - 8
     - repair margins
     - +9.5
     - +2.9
     - 0
     - none

Sign-off of run 8 gives +1.0 ps of setup (``ol1_data[37]`` to the input
register, slow corner) and +4.6 ps of hold (``cp_ready`` to the offset table,
fast corner). Both worst paths start at ports, where the budgets stand in for
the top's real launch and wire, so flat timing will time them afresh.

A trial that also sized the slice outline from the current synthesis (slice
138.5 um wide, batch unit 204.9 um) missed setup by 22 ps and hold by 3 ps at
49%, and 50% there routed but missed setup by 31 ps. That outline was not
kept.
