Timing of the hand-off views against sign-off
=============================================

The views of each database must time as sign-off timed that database, from the view files alone. ``make
check-views`` reads the view netlist, ``sre.spef``, one view SDC and the kit's Liberty in one OpenSTA session for
each mode and corner, and holds the worst setup and hold slack to the database's sign-off run within 0.5 ps. The
base is held to sign-off run 18 (``timing_base.rst``) and the ECO to run 19 (``timing_eco.rst``), whose figures
runs 20 and 21 repeated with ``--release``. Both summaries round to 0.1 ps. The timing-only sign-off runs kept in
``build/signoff/base_timing`` and ``build/signoff/eco_try5`` read the same DEF and SDC files (equal hashes) and give
every figure to the femtosecond, and the views give the same figures to the femtosecond.

Views of the mended RTL's databases
-----------------------------------

The views of the five databases of the mended RTL are held to their sign-off runs 68, 70, 71, 87 and 86 through
the timing summaries of those runs. On one build whose five layouts equal the digests of ``released.sha256``,
``make check-hand-off`` passed: ``make check-views`` found every figure within 0.05 ps of the summary, which
rounds to 0.1 ps, ``make check-models`` passed on all five, and ``make check-lite-offset`` met every database's
bound at SS, TT and FF.

::

   1600: worst slack of the views against runs/timing_1600.rst, in ps, within 0.5 ps
   mode   corner check  sign-off     views   apart
   func   SS     setup    +14.60    +14.64   +0.04  pass
   func   FF     hold      +4.10     +4.11   +0.01  pass
   metal: worst slack of the views against runs/timing_1600_metal.rst, in ps, within 0.5 ps
   func   SS     setup    +14.50    +14.46   -0.04  pass
   func   FF     hold      +4.10     +4.11   +0.01  pass
   pass lite offset 1600: every crossing meets setup and hold with s_axil_aclk 16 ps late and 23 ps early at SS, TT, FF
   pass lite offset metal: every crossing meets setup and hold with s_axil_aclk 16 ps late and 14 ps early at SS, TT, FF

The tables below are those of release 1.0's base and ECO, the layouts that the comparison was first made on.

Final comparison
----------------

Slacks in ps, from ``make check-views``.

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - base
     - func
     - SS
     - +24.4
     - +24.39
     - +11.8
     - +11.82
   * - base
     - func
     - TT
     - +129.6
     - +129.63
     - +4.2
     - +4.25
   * - base
     - func
     - FF
     - +172.5
     - +172.52
     - +1.1
     - +1.15
   * - base
     - shift
     - SS
     - +6651.9
     - +6651.93
     - +11.2
     - +11.17
   * - base
     - shift
     - TT
     - +6733.3
     - +6733.31
     - +4.6
     - +4.57
   * - base
     - shift
     - FF
     - +6775.5
     - +6775.49
     - +0.7
     - +0.72
   * - ECO
     - func
     - SS
     - +24.4
     - +24.39
     - +10.4
     - +10.42
   * - ECO
     - func
     - TT
     - +129.3
     - +129.29
     - +7.1
     - +7.12
   * - ECO
     - func
     - FF
     - +172.6
     - +172.60
     - +1.6
     - +1.56
   * - ECO
     - shift
     - SS
     - +6653.2
     - +6653.25
     - +10.4
     - +10.42
   * - ECO
     - shift
     - TT
     - +6734.2
     - +6734.19
     - +7.1
     - +7.12
   * - ECO
     - shift
     - FF
     - +6775.6
     - +6775.63
     - +1.6
     - +1.56

No figure differs beyond the rounding of the summaries. Each view SDC names the same reference register as the
sign-off run at that mode and corner, for instance ``u_dec.lanes[40].u_lane.old_record[0]$_DFF_P_/CLK`` for
``core_clk`` in the base's ``func`` at SS and ``u_front.u_xpose.g_row[3].data[728]$_DFF_P_/CLK`` at FF.

Two attempts came first, and each missed.

The flow's extraction
---------------------

The first views copied the flow's own extraction, as ``sre.spef`` had always been made. With that SPEF the base's
``func`` mode read as below, against sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, sign-off
     - Setup, flow's SPEF
     - Hold, sign-off
     - Hold, flow's SPEF
   * - SS
     - +24.4
     - +21.60
     - +11.8
     - +10.89
   * - FF
     - +172.5
     - +176.24
     - +1.1
     - +0.71

Sign-off extracts the layout again in OpenROAD with the kit's rules and the platform's via resistances. The worst
setup path at SS is the same in both (``u_em.u_search.total[1]`` to ``quotient[30]``), but its clock arrives 4.7 ps
earlier at the launch flip-flop and 3.9 ps earlier at the capture one on the flow's extraction, and the slack moves
by 2.8 ps. ``sre.spef`` is now extracted by ``scripts/view_spef.tcl`` as sign-off extracts it, and the result
equals sign-off's ``SS.spef`` of the base line for line, apart from its date. The extraction takes 96 s.

One reference for all corners
-----------------------------

The second views held one SDC for each mode, with the reference register chosen by ``at_mean_arrival`` in one
session with SS, TT and FF loaded, so the register nearest the mean at all three. The SPEF was already sign-off's.
Two port figures still missed.

::

   base: worst slack of the views against runs/timing_base.rst, in ps, within 0.5 ps
   shift  FF     setup  +6775.50  +6776.09   +0.59  FAIL
   shift  FF     hold      +0.70     +1.11   +0.41  pass
   eco: worst slack of the views against runs/timing_eco.rst, in ps, within 0.5 ps
   shift  SS     setup  +6653.20  +6652.40   -0.80  FAIL

The worst ``shift`` setup path runs from ``m_axis_cd_tready``, 3000 ps after the reference register's late clock
arrival, to the enable of the output's clock gate. Sign-off names the flip-flop nearest the mean at each corner, in a
session of its own, and flip-flops with the same midpoint differ in their early and late arrivals by up to about a
picosecond. The same effect moves sign-off's own figures between the base and the ECO (+6651.9 and +6653.2 ps at
SS), whose trees are the same. The views therefore hold one SDC for each mode and corner, each resolved in a session
of that corner alone, and so name the register that sign-off names.

Functional ECO database
-----------------------

The third database's views were made the same way, with the ECO's constraints, and ``make check-views
VIEW_DATABASES=eco2`` compared them with the summary of run 24 (``runs/timing_eco2.rst``):

::

   mode   corner check  sign-off     views   apart
   func   SS     setup    +24.40    +24.39   -0.01  pass
   func   SS     hold     +10.20    +10.25   +0.05  pass
   func   TT     setup   +129.90   +129.93   +0.03  pass
   func   TT     hold      +7.10     +7.12   +0.02  pass
   func   FF     setup   +172.90   +172.94   +0.03  pass
   func   FF     hold      +1.60     +1.57   -0.03  pass
   shift  SS     setup  +6650.30  +6650.27   -0.03  pass
   shift  SS     hold     +10.20    +10.25   +0.05  pass
   shift  TT     setup  +6733.30  +6733.27   -0.03  pass
   shift  TT     hold      +7.10     +7.12   +0.02  pass
   shift  FF     setup  +6776.30  +6776.31   +0.01  pass
   shift  FF     hold      +1.60     +1.57   -0.03  pass
   eco2: the views time as sign-off does

Every figure is within the 0.05 ps rounding of the summary.

1.6 GHz grade
-------------

``make check-views`` on the grade's views (``build/views/1600``), built from the closed layout of run 40 with the
grade's constraints, against ``timing_1600.rst``. Slacks in ps. The three released databases passed in the same run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - func
     - SS
     - +6.70
     - +6.68
     - +15.10
     - +15.13
   * - func
     - TT
     - +97.30
     - +97.26
     - +8.80
     - +8.85
   * - func
     - FF
     - +146.90
     - +146.93
     - +3.50
     - +3.50
   * - shift
     - SS
     - +6610.90
     - +6610.90
     - +15.10
     - +15.13
   * - shift
     - TT
     - +6711.60
     - +6711.60
     - +9.10
     - +9.11
   * - shift
     - FF
     - +6768.10
     - +6768.12
     - +3.50
     - +3.50

Checks of the check
-------------------

``make check-views-fails`` raises the ``-min`` budget of ``scan_en`` and ``scan_in`` from 0 to 20 ps in a copy of
the base's ``sre_func_FF.sdc`` and fails as it must:

::

   func   FF     hold      +1.10     +5.52   +4.42  FAIL
   FAIL bad func FF hold: the views give +5.52 ps, sign-off +1.10 ps, +4.42 ps apart

A missing session result, a missing or unreadable sign-off summary, and an SDC pin that matches nothing each fail
the comparison as well. Read with the kit's own sequential Liberty, the base's ``shift`` mode at FF gave +9630.2 ps
of setup and +8.84 ps of hold. No clock passed the clock gates with ``scan_en`` at 1, so the worst hold path
(``scan_in[9]`` into ``u_dec.u_ctrl.timeline[3]``, behind the decoder's gate) and the worst setup path were no
longer timed. The views' sessions read copies without the condition on the gate's falling clock arc, equal to
sign-off's copies.

``make views`` took 761 s for both databases from an empty ``build/views``, two sessions side by side, and ``make
check-views`` 483 s for its 24 sessions once the views stood. Neither count includes the GDS merge, which make
repeats when ``flow/gds.py`` is newer than the layout's GDS.

Timing models against flat timing
---------------------------------

``make check-models`` first ran on the views of commit 8715556, whose models the layout tool wrote with its
default rule for gate inputs that share one net, and failed on every database. At 13 inputs of the base, ECO and
functional ECO (``s_axil_araddr[5:2]``, ``s_axil_awaddr[5:2]``, ``s_axil_arvalid``, ``s_axil_awvalid``,
``s_axil_wvalid``, ``s_axil_bready``, ``m_axis_cd_tready``) and at 2 to 4 of the grade, the models gave less hold
slack than flat timing, by up to 11.10 ps at SS, 8.0 ps at TT and 6.1 ps at FF. Every setup figure and every output
agreed within 0.82 ps. On the fall path of ``s_axil_araddr[3]`` the arc A2 to Y of ``u_axil._249_`` (AO32x1 with A2
and A3 on one net) is 16.94 ps in the layout tool, which times the two inputs as switching together, and 28.23 ps
in OpenSTA, which times them one by one. The models' early paths from those inputs were therefore too short,
which is pessimistic for hold, so a chip-level timer would have seen hold misses that are not there. The models
are now written with OpenSTA's rule (``tools/model_settings.tcl``), and ``make check-models`` passes on all four
databases at SS, TT and FF, on views rebuilt at commit b9f03ab plus the view changes that follow it, from DEFs equal
to those of the release 1.2 build:

::

   base: ports most apart at SS hold, m_axis_cd_tdata[88], -0.82 ps
   base: the models time every port as the flat netlist does
   eco: ports most apart at SS hold, m_axis_cd_tdata[88], -0.82 ps
   eco2: ports most apart at SS hold, m_axis_cd_tdata[103], -0.82 ps
   1600: ports most apart at SS setup, scan_out[12], -0.71 ps
   1600: the models time every port as the flat netlist does

   corner check port group         ports     model      flat   apart  port most apart
   SS     hold  s_axil_araddr         10    +42.37    +42.32   +0.05    +0.07 s_axil_araddr[2]  pass
   SS     hold  m_axis_cd_tready       1    +83.28    +83.22   +0.06    +0.06 m_axis_cd_tready  pass
   SS     setup m_axis_cd_tdata      128    +65.11    +65.23   -0.13    -0.55 m_axis_cd_tdata[122]  pass

``make check-models-fails`` takes the early clock-to-output arc of ``irq`` out of a copy of the base's FF model and
fails as it must:

::

   FAIL base FF hold irq: model +46.64 ps, flat +40.49 ps, +6.15 ps apart

Only the models changed. The rebuilt LEFs are byte for byte those of the release build, and the SPEFs differ only
in their date line. The model check ran its 24 sessions in 8 minutes, two side by side.

Not checked
-----------

The Liberty timing models were first written from the flow's extraction and the database's own SDC. They are now
written from ``sre.spef`` and the corner's functional view SDC, one corner a session, which moved the base's
clock-tree paths by about 2 ps. The models' clock-port arcs, shift mode and input transitions other than 30 ps are
not compared. The views were not read by any timer other than OpenSTA.
