Hold at FF, the flow against sign-off
=====================================

The flow's final report read +5.8 ps of hold at FF on the base layout, and sign-off read +1.1 ps in ``func`` and
+0.7 ps in ``shift``, with the same 5 ps uncertainty. The ECO must allow for the difference, so it was measured on
the base layout with the flow's own SPEF (``build/flow/final.spef``) in two timer sessions, one with both corners
loaded as the flow loads them and one with the fast corner alone as sign-off loads it.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold at FF
     - Endpoint
   * - flow, slow and fast corners, ``scan_en`` free
     - +5.8 ps
     - ``u_dec.u_fifo1.u_ram/wd_in[98]``
   * - fast corner alone, ``scan_en`` held at 0
     - +1.3 ps
     - ``u_dec.u_ctrl.timeline[3]$_DFFE_PP_/SI`` from ``scan_in[9]``
   * - sign-off, ``func``
     - +1.1 ps
     - the same endpoint
   * - sign-off, ``shift``
     - +0.7 ps
     - a scan input of the shift mode

The difference lies in the port paths alone. Over the 3,126 endpoints within 30 ps of failing in both sessions,
the median difference is 0.0 ps, and the largest, 6.5 ps, is on the port path above. The port budgets count from
the mean clock arrival at the registers (``at_mean_arrival``, a reference pin). With both corners loaded, the fast
corner's reference arrival reads 176.8 ps, and with the fast corner alone 170.3 ps, while the capture clock reads
195.4 ps in both. An input path at FF therefore starts 6.5 ps later, and its hold reads 6.5 ps better, in the
flow's session. The extraction accounts for the remaining 0.2 ps (1.3 against 1.1 ps on the same endpoint). The
``shift`` mode, whose one clock drives both clock ports, is not timed by the flow, which times the scan paths at the
core clock with ``scan_en`` free.

The ECO therefore repairs hold twice. The first stage, with both corners loaded, protects setup at SS and repairs
the internal paths, whose hold reads alike in both sessions. The second and third stages load the fast corner alone,
in ``func`` and in ``shift``, and repair what the port paths still miss. Every stage repairs to the ECO's 10 ps
uncertainty plus 1 ps for the extraction.
