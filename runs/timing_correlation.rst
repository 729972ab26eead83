Timing correlation between the flow and sign-off
================================================

On the final database of run fourth-pass the flow's report gave setup
-1.797 ns at the slow corner in func, and the sign-off gave -2.315 ns on
the same endpoint, ``u_interp.lane[0].far_line[13]``. Hold at the fast
corner was +0.002 ns in the flow and -0.004 ns at sign-off, on
``u_tmap2``'s read enable. The flow now gives the sign-off's figures at
both corners.

Cause
-----

Both tools read the same routed database, the same cell and SRAM Liberty
views and the same SDC, with 5% early and late derates on cells and nets,
0.2 ns setup and 0.05 ns hold uncertainty and propagated clocks. Both
extract with the kit's one set of OpenRCX rules and the same via
resistances, and the sign-off's typical SPEF equals the flow's byte for
byte below its date line.

The difference is in the corners. The kit's rules are nominal, so the
sign-off writes each corner's SPEF with the capacitance unit scaled and
the resistance left nominal::

    *C_UNIT 1.12 PF      slow_1p08V_125C.spef
    *C_UNIT 0.88 PF      fast_1p32V_m40C.spef

Its corner check states it too: "IHP_rcx_patterns.rules is nominal only:
max and min RC are its capacitance times 1.12 and 0.88". The flow wrote
the nominal extraction for both corners, and its placement and global
route estimates used the platform's nominal wire RC at both corners.

We timed the fourth-pass database in the flow's own session (both
corners, the flow's constraints and libraries) with each set of SPEFs,
and once with the slow corner alone, as the sign-off times it:

=========================================  ================  ===============
Session and SPEF                           Setup, slow (ns)  Hold, fast (ns)
=========================================  ================  ===============
Flow, nominal SPEF at both corners         -1.797            +0.002
Flow, the sign-off's scaled SPEFs          -2.315            -0.004
Flow, slow corner alone, scaled SPEF       -2.315            not timed
Flow, nominal SPEF, derates set to 1       -1.296            +0.084
Flow, scaled SPEFs, derates set to 1       -1.787            +0.063
``signoff run --only slack``               -2.3148           -0.0039
=========================================  ================  ===============

The capacitance scaling therefore accounts for the whole 0.518 ns. Timing
both corners in one session, as the flow does, gives the same figures as
the sign-off's session for each corner. With the derates set to 1 the gap
is 0.491 ns. The derates cost about 0.5 ns in both tools and widen the gap
by 27 ps, because they scale the slower wires too.

The worst path
--------------

On the sign-off's worst path, from ``u_interp.lane[0].far_low[4]`` to
``far_line[13]``, the 0.518 ns splits as follows:

=========================================  ==========  ==========  ==========
Part of the path (ns)                      Nominal C   C x 1.12    Slack
=========================================  ==========  ==========  ==========
Launch clock latency                       2.2274      2.3174      -0.0900
Data, clock pin to D                       8.5533      9.0548      -0.5015
Capture clock latency                      1.9275      2.0000      +0.0725
Clock reconvergence pessimism              0.1139      0.1188      +0.0049
Library setup time                         0.3574      0.3614      -0.0040
Clock uncertainty                          0.2000      0.2000      0
Slack                                      -1.7967     -2.3148     -0.5181
=========================================  ==========  ==========  ==========

Two nets carry most of the data path's share. They are the two long wires
round an SRAM of the second row that the record of run fifth-pass
describes::

    nominal   1  0.1743  2.5846  2.0800   5.0102 ^ _214893_/Y (sg13g2_o21ai_1)
    scaled    1  0.1939  2.8700  2.2991   5.3373 ^ _214893_/Y (sg13g2_o21ai_1)
    nominal   3  0.1215  1.1428  0.9162  10.1086 v _215161_/Y (sg13g2_a22oi_1)
    scaled    3  0.1341  1.2578  1.0043  10.6628 v _215161_/Y (sg13g2_a22oi_1)

The o21ai_1 alone loses 219 ps, and the a22oi_1 88 ps. The other items
that were suspected give nothing:

==========================================  ==========================================  ======
Item                                        Flow and sign-off                           Share
==========================================  ==========================================  ======
Wire capacitance by corner                  nominal in the flow, x 1.12 and x 0.88       0.518
Wire resistance                             nominal in both                             0
Derates on cells and nets                   5% early and late in both, from the SDC     0
Propagated clocks and reconvergence         both                                        0
Uncertainty                                 0.2 ns setup and 0.05 ns hold in both        0
SRAM and cell Liberty                       the same files in both                      0
Nominal extraction                          identical SPEF                              0
One session for both corners                same slack as one session a corner          0
==========================================  ==========================================  ======

Fix
---

``WIRE_CAP_SCALE`` in the flow's configuration gives the sign-off's
factors, 1.12 for the slow corner and 0.88 for the fast one. The flow
applies them in three places:

- every stage reads the platform's wire RC once for each corner, with the
  capacitance scaled, in place of one nominal set for both corners;
- the clock wire layer that the stages after the tree use is set for each
  corner, since without ``-corner`` it would bring back the nominal value;
- the final stage extracts once with the kit's rules, writes
  ``6_final_nominal.spef``, and gives each corner a copy whose
  ``*C_UNIT`` line carries the corner's factor, as in the sign-off's own.

The derates and uncertainty were already the sign-off's and stay in the
SDC.

The estimates change as much as the extraction. We timed run
fourth-pass's saved databases with the platform's nominal RC and with the
scaled RC of this commit, at one thread each:

==========================================  ================  ================
Database and estimate, setup slow (TNS)     Nominal RC        Scaled RC
==========================================  ================  ================
Timing repair, placement estimate           -0.479 (-2.1)     -0.860 (-27.2)
Global route, global-route estimate         -1.581 (-229.0)   -2.038 (-469.0)
==========================================  ================  ================

The nominal figure at global route equals the one in run fourth-pass's
record. The signal wire's capacitance per unit length at the slow corner
is now 1.938e-10 F/m in place of 1.731e-10 F/m.

Result
------

The final stage of this commit was run again on run fourth-pass's ECO
database at 2 threads (251 s). The database it writes is identical to
run fourth-pass's ``6_final.odb``, and each corner's SPEF equals the
sign-off's below the date line. The flow's report::

    slow  setup worst slack   -2.315 ns, TNS  -190.126 ns
    slow  hold  worst slack    0.062 ns, TNS     0.000 ns
    fast  setup worst slack    1.345 ns, TNS     0.000 ns
    fast  hold  worst slack   -0.004 ns, TNS    -0.004 ns

and ``signoff run signoff/mvem.toml --only slack`` on the same database::

    fail setup/func/slow_1p08V_125C: -2.3148 ns (at least 0), u_interp.lane[0].far_low[4]$_DFF_P_/Q to u_interp.lane[0].far_line[13]$_SDFF_PP0_/D
    fail hold/func/fast_1p32V_m40C: -0.003868 ns (at least 0), u_mapidx.tmap_read$_DFF_PN0_/Q to u_tmap2.sram/A_REN

=====================================  ================  ================  ================
Figure, func                           Flow before       Flow after        Sign-off
=====================================  ================  ================  ================
Setup, slow (ns)                       -1.797            -2.315            -2.3148
Worst setup endpoint                   far_line[13]      far_line[13]      far_line[13]
Worst setup startpoint                 far_high[4]       far_low[4]        far_low[4]
Hold, slow (ns)                        +0.055            +0.062            +0.0622
Setup, fast (ns)                       +1.303            +1.345            +1.3452
Hold, fast (ns)                        +0.002            -0.004            -0.0039
Clock latency, clk, slow (ns)          1.81 to 2.76      1.88 to 2.89      not compared
=====================================  ================  ================  ================

The flow's TNS of -190.1 ns counts the recovery misses too. The sign-off
gives -183.6 ns for setup and -6.4 ns for recovery.

Two of the project's own checks read ``6_final_slow.spef`` and so now see
the slow corner's capacitance. We ran both on the same database:

==============================================  ================  ================
Own check, slow corner                          Nominal SPEF      Scaled SPEF
==============================================  ================  ================
Clock insertion, clk registers (skew)           2.76 (0.76)       2.890 (0.808)
Reset to SRAM and clock gate enables, setup     -0.152            -0.683
==============================================  ================  ================

The clock check still passes against 3.0 ns. The reset paths miss by
0.53 ns more than recorded, on the same endpoint (``u_integ_gate``). The
nominal clock figures are those of run fourth-pass's record, and the
nominal reset figure was measured again here.

What was not run
----------------

- No stage before the final one was run with the scaled estimates. Only
  the saved databases were timed again, so what the repairs make of the
  slower wires is not yet known.
- The ECO's extraction still writes one nominal SPEF for both corners.
  It should call the same procedure as the final stage
  (``extract_corners 5_3_eco_input``) and read
  ``5_3_eco_input_<corner>.spef`` again after its electrical repair.
- The clock tree check still estimates with the platform's nominal RC
  when it has no SPEF, as on the tree stage's database.
- The reset path check reads the slow SPEF for both corners, so its fast
  corner figures now carry the slow corner's capacitance. It should read
  ``6_final_<corner>.spef`` with ``-corner`` for each corner.
- No whole sign-off run was made. Only ``--only slack`` was run, and its
  four sessions ran side by side at one thread each.
