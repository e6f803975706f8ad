Shift-mode hold ECO
===================

The first whole sign-off run (010) failed hold in the shift mode: -39 ps at
the slow corner on one endpoint, and 166 endpoints at the fast corner, -243
ps in all. The flow had repaired hold only with the functional constraints.
In ``shift.sdc`` the ADC lanes and ``scan_en`` are inputs with a minimum
delay of 0 from the mean clock arrival, so registers whose clock arrives
late see them too early:

::

   hold/shift/SS: -0.039285 ns, scan_en to u_lane0.entry[5][30]$_DFFE_PP_/SE
   hold/shift/FF: -0.02759 ns, 166 of 57297 endpoints miss, by 0.2426 ns in all

With the flow's own extraction, one ``scan_en`` endpoint failed at both
corners, and the other 43 fast-corner misses were ADC capture paths, each by
up to 3 ps, with about 340 more within 10 ps.

The fix is a scripted ECO stage on the routed database (``flow/eco_hold.tcl``).
It reads the routed layout at both corners with ``shift.sdc``, repairs hold
with an 8 ps margin (sign-off's extraction reads a few ps more pessimistic
than the flow's), places the new and resized cells with every other cell
locked, destroys the wires of the touched nets, and routes them again
incrementally. It inserted 1,086 hold buffers and resized 380 cells, nearly
all on the 384 capture paths, in 30 s.

.. list-table:: Flow timing with extracted parasitics (ps, worst over all groups)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - 9.6
     - 9.6
     - 21.3
     - 26.3
   * - func, fast
     - 119.8
     - 104.5
     - 9.2
     - 9.2
   * - shift, slow
     - 4530.0
     - 4543.0
     - -40.6
     - 26.3
   * - shift, fast
     - 4996.8
     - 5008.3
     - -28.4
     - 9.2

Router markers, unrouted nets, antenna findings, open supplies and illegal
macros stayed at 0. Utilization rose from 65% to 66%. The cost is on the
lane paths: functional fclk setup at the slow corner fell from about 112 to
85 ps, and the lanes' capture spread (data delay minus clock delay, the
flow's own figure) moved from -52 to -23 ps to -34 to -1 ps at the slow
corner, and to -22 to -5 ps at the fast one, inside the -110 to +80 ps
budget.

Sign-off's slack check on the layout after the ECO (``signoff run --only
slack``) passes in both modes at every corner, 36 of 36 items:

.. list-table:: Sign-off slack after the ECO (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - 14.8
     - 25.8
   * - func
     - TT
     - 99.0
     - 15.4
   * - func
     - FF
     - 104.6
     - 5.6
   * - shift
     - SS
     - 4552
     - 25.8
   * - shift
     - TT
     - 4852
     - 14.0
   * - shift
     - FF
     - 5004
     - 5.6

Not run on the layout after the ECO: the rest of a whole sign-off run
(electrical, clocks, DRC, LVS, power and IR drop, gate simulation).
