Clock path against its estimates
================================

The routed core clock tree of the first full pass (flow at commit e55aca1) reaches its latest register at 617.2 ps
with the sign-off extraction, while the flow balanced it on placement parasitics and repaired it on global-route
parasitics. This record takes that register's path apart net by net and compares the extraction with both estimates.
All figures are the ``clk`` rise arrival at SS (0.63 V, 100 C) with the 5% late derate of the func constraints, on
the SS NLDM libraries of the platform, in ps from the ``clk`` pin. No macro lies on this path, but the register
arrivals elsewhere in the tree are timed with the typical-only macro views, so the latest-register figures of the
estimates are estimates.

What was run::

    ODB=build/final_copy/6_final.odb SPEF=build/signoff/full/parasitics/SS.spef \
    GRT_ODB=build/flow/results/asap7/bohinj_lfs/base/5_1_grt.odb OUT=build/clock_path/out \
    openroad -no_splash -threads 4 -exit scripts/clock_path_table.tcl

The extraction is the sign-off one (OpenRCX with the platform's rules, cut resistances 17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7). Its SS, TT and FF files are the same file. The placement estimate ran on the routed
database, the global-route estimate on the global-routed database of the same pass, which still holds the guides.
4_cts.odb in the flow folder was written later than 5_1_grt.odb and is not of this pass, so it was not used.

Latest register path
--------------------

The latest register is ``u_transmit.u_store.g_channel[1].g_slice[2].read_slice[10]$_DFF_P_``, behind a clone of a
store read gate. The path has the mux, the root, seven tree buffers, one delay buffer of the balance and the gate.
R path is the resistance from the driver pin to the next pin of the path, R sum the sum of every resistor of the
net. The stage delay runs from the driver's input to the next pin of the path, so it holds the cell and its wire.
In ``5_1_grt.odb`` the tree branches (``clock_tree_*_clk``) carry the double-width rule, 103 nets in all. The routed
database carries none, because the detailed router draws them at the normal width.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Layers (um)
     - Length (um)
     - Vias
     - Rule
     - R path / sum (ohm), extracted
     - R path, GRT / placement (ohm)
     - C (fF), extracted / GRT / placement
     - Stage (ps), extracted / GRT / placement
     - Arrival (ps), extracted
   * - ``clk``
     - port ``clk``
     - M4 1, M5 2
     - 3.0
     - 4
     - none
     - n/a / 122
     - 167 / 116
     - 0.2 / 0.8 / 0.5
     - 1.4 / 2.4 / 1.9
     - 1.4
   * - ``core_clk``
     - ``_70112_`` (AO21x2_ASAP7_75t_SL)
     - 
     - 0.6
     - 4
     - none
     - 90 / 90
     - 169 / 140
     - 0.1 / 0.2 / 0.1
     - 22.8 / 23.5 / 23.1
     - 24.2
   * - ``clock_tree_0_clk``
     - ``clock_tree_0`` (BUFx24_ASAP7_75t_SL)
     - M3 1, M4 42, M5 83, M6 23
     - 149.1
     - 29
     - none
     - 1971 / 3073
     - 1168 / 1630
     - 16.9 / 26.8 / 25.9
     - 46.8 / 45.1 / 49.3
     - 71.1
   * - ``clock_tree_73_clk``
     - ``clock_tree_73`` (BUFx24_ASAP7_75t_SL)
     - M3 2, M4 45, M5 109
     - 155.4
     - 34
     - none
     - 3506 / 3506
     - 1690 / 1460
     - 29.1 / 27.4 / 15.0
     - 91.7 / 56.4 / 47.7
     - 162.8
   * - ``clock_tree_74_clk``
     - ``clock_tree_74`` (BUFx24_ASAP7_75t_SL)
     - M5 42, M6 48
     - 90.4
     - 14
     - none
     - 1584 / 1584
     - 929 / 1517
     - 11.3 / 16.1 / 15.8
     - 54.9 / 44.2 / 43.8
     - 217.7
   * - ``clock_tree_75_clk``
     - ``clock_tree_75`` (BUFx24_ASAP7_75t_SL)
     - M3 1, M4 47, M5 68
     - 116.2
     - 16
     - none
     - 2419 / 2419
     - 1350 / 1487
     - 21.8 / 21.0 / 15.4
     - 59.5 / 43.9 / 43.5
     - 277.2
   * - ``clock_tree_76_clk``
     - ``clock_tree_76`` (BUFx24_ASAP7_75t_SL)
     - M3 1, M4 52, M5 157, M6 32
     - 242.1
     - 42
     - none
     - 2546 / 4944
     - 1514 / 1154
     - 43.8 / 43.4 / 35.3
     - 78.2 / 58.5 / 47.6
     - 355.3
   * - ``clock_tree_77_clk``
     - ``clock_tree_77`` (BUFx24_ASAP7_75t_SL)
     - M4 46, M5 123
     - 169.5
     - 32
     - none
     - 2474 / 3656
     - 1513 / 711
     - 33.7 / 30.9 / 20.6
     - 91.5 / 65.7 / 42.9
     - 446.9
   * - ``clock_tree_81_clk``
     - ``clock_tree_81`` (BUFx24_ASAP7_75t_SL)
     - M3 1, M4 47, M5 62, M7 29
     - 139.3
     - 33
     - none
     - 2460 / 2911
     - 1415 / 732
     - 27.8 / 24.5 / 16.8
     - 77.5 / 58.3 / 40.8
     - 524.3
   * - ``clock_tree_82_clk``
     - ``clock_tree_82`` (BUFx24_ASAP7_75t_SL)
     - M4 3, M5 33, M6 39
     - 75.0
     - 26
     - none
     - 1094 / 1553
     - 723 / 687
     - 12.9 / 13.6 / 10.6
     - 45.4 / 39.7 / 33.3
     - 569.7
   * - ``clock_delay_1010_clk``
     - ``clock_delay_1010`` (BUFx2_ASAP7_75t_L)
     - 
     - 0.2
     - 3
     - none
     - 57 / 57
     - 179 / 135
     - 0.0 / 0.4 / 0.1
     - 29.5 / 29.6 / 27.3
     - 599.2
   * - ``u_transmit.u_store.g_channel[1].g_slice[2].read_clk_clone_179``
     - ``u_transmit.u_store.g_channel[1].g_slice[2].u_read_gate.u_icg_clone_179`` (ICGx4_ASAP7_75t_SL)
     - M2 2
     - 1.9
     - 6
     - none
     - 162 / 162
     - 181 / 96
     - 0.4 / 0.5 / 0.4
     - 18.0 / 18.5 / 17.9
     - 617.2

Of the 617.2 ps, 364.4 ps are cell delay and 252.8 ps wire delay. The eight tree nets from ``clock_tree_0`` to
``clock_tree_82`` have 1,137 um of routed wire against 894 um of Steiner length at placement. The global route had
already taken the same detours (1,143 um of guides), so the detours are not the detailed router's.

The cause
---------

Three things put the routed tree above its estimates. They add up on the long branches.

- Wire width. Global routing and its repair saw the tree branches with the double-width rule, so their resistance
  was taken at about half. The detailed router draws them at the normal width, and the extraction gives each branch
  1.5 to 2.1 times the global-route estimate's path resistance (``clock_tree_73_clk``: 3,506 against 1,690 ohm).
- Layers. The clock estimate at placement takes the average of M5 and M6 (15.6 ohm/um). Of the 9,839 um of
  ``clock_tree_*`` wire, 7,588 um are on M4 and M5 (about 19 ohm/um) and 1,652 um on M6 and M7.
- Length. On this path the branches run 27% longer than their Steiner length, and the placement estimate does not
  see that. Over all 822 clock nets of 5 um or more the routed length is only 4% over the Steiner length.

The capacitance is estimated well. Over the 822 clock nets the extracted total is 4,945 fF and the placement
estimate 4,944 fF. The resistance is not: 1.40 Mohm extracted against 0.98 Mohm estimated.

Layer RC from the extraction
----------------------------

Each net's routed length per layer was read from its wire in the database, and the sum of its extracted resistors,
less its vias at the cut resistances above, was fitted by least squares to those lengths. The total capacitance
(ground and coupling) was fitted the same way. "Nets on one layer" takes the nets with 85% or more of their length on
that layer. The last column fits every net to its global-route guide lengths instead, which is what the global-route
estimate sees. Nets under 5 um are left out. M1 carries too little wire for a fit. Values are ohm/um and fF/um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Platform C (fF/um)
     - Clock, routed fit R / C
     - Clock, nets on one layer R / C (nets)
     - Signal, routed fit R / C
     - Signal, nets on one layer R / C (nets)
     - All nets, guide fit R / C
   * - M1
     - 70.4
     - 0.000
     - n/a / n/a
     - n/a
     - n/a / n/a
     - n/a
     - n/a / n/a
   * - M2
     - 46.2
     - 0.185
     - 30.7 / 0.168
     - 30.2 / 0.158 (27)
     - 30.3 / 0.162
     - 30.0 / 0.162 (720)
     - 30.5 / 0.172
   * - M3
     - 36.3
     - 0.154
     - 31.9 / 0.167
     - 31.3 / 0.170 (43)
     - 31.5 / 0.171
     - 31.1 / 0.167 (2329)
     - 31.5 / 0.172
   * - M4
     - 20.3
     - 0.189
     - 18.5 / 0.158
     - 18.8 / 0.204 (1)
     - 18.2 / 0.184
     - 18.9 / 0.170 (675)
     - 18.3 / 0.182
   * - M5
     - 19.3
     - 0.172
     - 19.0 / 0.164
     - 19.7 / 0.173 (9)
     - 19.0 / 0.182
     - 19.1 / 0.191 (657)
     - 18.9 / 0.179
   * - M6
     - 11.9
     - 0.176
     - 12.1 / 0.175
     - 13.0 / 0.188 (4)
     - 12.0 / 0.168
     - 12.7 / 0.178 (444)
     - 11.8 / 0.167
   * - M7
     - 12.5
     - 0.147
     - 12.4 / 0.142
     - n/a
     - 12.5 / 0.199
     - 12.8 / 0.208 (390)
     - 12.6 / 0.199

The resistance per um agrees with the platform's within 10% on M4 to M7, for clock and signal nets alike. M2 and M3
are lower (30 to 32 ohm/um against 46 and 36). The capacitance differs more: the clock nets get 0.16 fF/um on M4
and M5 against the platform's 0.19 and 0.17, and the signal nets 0.20 on M7 against 0.15. So the layer table is not
what made the estimates low. The width rule and the clock wire setting are.

Proposed settings
-----------------

The layer values are the guide fit over all nets, since one layer table serves every net. The clock and signal wire
values are per um of the placement estimate's Steiner length over the clock nets and the signal nets, vias included::

    set_layer_rc -layer M2 -resistance 3.05045E-02 -capacitance 1.71926E-01
    set_layer_rc -layer M3 -resistance 3.14884E-02 -capacitance 1.71740E-01
    set_layer_rc -layer M4 -resistance 1.83284E-02 -capacitance 1.82260E-01
    set_layer_rc -layer M5 -resistance 1.89183E-02 -capacitance 1.79177E-01
    set_layer_rc -layer M6 -resistance 1.18181E-02 -capacitance 1.66660E-01
    set_layer_rc -layer M7 -resistance 1.25881E-02 -capacitance 1.98585E-01
    set_wire_rc -clock -resistance 4.93024E-02 -capacitance 1.73899E-01
    set_wire_rc -signal -resistance 3.28785E-02 -capacitance 2.03742E-01

The units are those of the platform's layer table (kohm/um and fF/um). The clock value replaces
``set_wire_rc -clock -layers {M5 M6}``. It comes close to the platform's own clock value (51.4 ohm/um), which that
line had replaced. The global-route estimate also needs the double-width rule taken off the nets before
``estimate_parasitics -global_routing``, as the detailed routing step does, or it keeps the half resistance.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Path arrival
     - Against extraction
     - Latest register
   * - extracted (sign-off SPEF)
     - 617.2
     - 0
     - 617.2, this path
   * - placement estimate, flow settings
     - 419.1
     - -198.1
     - 445.8 (``u_receive.u_buffer_b``)
   * - global-route estimate, flow settings
     - 485.7
     - -131.5
     - 506.2 (``u_transmit.u_store.bank_row[0][26]``)
   * - global-route estimate, proposed layer RC, width rule kept
     - 478.5
     - -138.7
     - 498.9 (``u_transmit.u_store.bank_row[0][26]``)
   * - global-route estimate, proposed layer RC, width rule off
     - 593.8
     - -23.4
     - 593.8, this path
   * - placement estimate, proposed clock wire RC
     - 623.3
     - +6.1
     - 623.3, this path

With the proposed settings both estimates find the same latest register as the extraction, the placement estimate
within 1% and the global-route estimate within 4%. The remaining 23 ps of the global-route estimate were not
traced.

Repeater stage
--------------

A chain of BUFx24_ASAP7_75t_SL stages, each driving a straight wire to the next buffer's input, was timed with the
wire as a pi model and its Elmore delay, at SS with the 5% late derate. The wire takes the clock nets' routed fit,
averaged over the two layers of each pair (M4 and M5: 18.7 ohm/um, 0.161 fF/um; M6 and M7: 12.3 ohm/um,
0.159 fF/um). Delay is per stage, slew at the next buffer's input.

.. list-table::
   :header-rows: 1

   * - Spacing (um)
     - M4/M5 delay (ps)
     - M4/M5 ps/um
     - M4/M5 slew (ps)
     - M6/M7 delay (ps)
     - M6/M7 ps/um
     - M6/M7 slew (ps)
   * - 25
     - 24.37
     - 0.9748
     - 12.9
     - 23.51
     - 0.9404
     - 12.4
   * - 50
     - 30.49
     - 0.6099
     - 20.6
     - 28.01
     - 0.5602
     - 17.2
   * - 75
     - 38.21
     - 0.5094
     - 33.4
     - 33.67
     - 0.4489
     - 25.4
   * - 100
     - 47.27
     - 0.4727
     - 50.8
     - 40.32
     - 0.4032
     - 36.7
   * - 125
     - 57.84
     - 0.4627
     - 72.5
     - 47.57
     - 0.3806
     - 50.8
   * - 150
     - 69.39
     - 0.4626
     - 98.4
     - 55.88
     - 0.3725
     - 67.8
   * - 175
     - 82.31
     - 0.4703
     - 128.6
     - 65.07
     - 0.3718
     - 87.5
   * - 200
     - 96.86
     - 0.4843
     - 163.0
     - 74.70
     - 0.3735
     - 109.8
   * - 250
     - 128.03
     - 0.5121
     - 244.5
     - 97.30
     - 0.3892
     - 162.7
   * - 300
     - 165.07
     - 0.5502
     - 341.6
     - 121.52
     - 0.4051
     - 225.6
   * - 400
     - 258.74
     - 0.6468
     - 588.2
     - 182.66
     - 0.4567
     - 385.5

On M4 and M5 the least delay per um is 0.46 ps/um at 125 to 150 um, with 72 to 98 ps of slew. On M6 and M7 it is
0.37 ps/um at 150 to 200 um, with 68 to 110 ps of slew. At the tree's 110 um spacing a stage costs about 0.47 ps/um
on M4 and M5 and 0.39 ps/um on M6 and M7. The routed branches of this path cost more than either, 0.5 to 0.6 ps/um
of routed wire (``clock_tree_73_clk``: 91.7 ps for 155 um), because their wire runs longer than the spacing and
mostly on M4 and M5. ``clock_tree_76_clk`` is the exception (78.2 ps for 242 um), since its next buffer hangs partway
along the net. A tree kept on M6 and M7 at about 150 um spacing would save about 20% of the stage delay per um of
the far path.

What was not checked
--------------------

- Only the SS libraries and the one extraction were used. FF and TT were not timed.
- The repeater stage is a model: a straight unbranched wire on the average of two layers, no via resistance, no
  coupling to neighbours beyond what the fitted capacitance holds.
- The global-route lengths per layer come from the guides (each guide from the centre of its first gcell to the
  centre of its last). On ``clock_tree_0_clk`` they come to 148.8 um against the router's own 154.5 um.
- The proposed settings were checked on this database only. They have not been run through clock tree synthesis,
  global routing and repair, so their effect on the next tree is not known.

Fifth full pass
---------------

The same table for the fifth full pass's routed design (run B, ``hold`` variant, runs/fifth_full_pass.rst), whose
tree stage and routing stage are those of the flow as committed (trunk and quarters of flow/cts.tcl, balance at
global routing on M6 at its full capacity). What was run::

    ODB=build/flow/results/asap7/bohinj_lfs/hold/6_final.odb SPEF=build/signoff/full/parasitics/SS.spef \
    GRT_ODB=build/flow/results/asap7/bohinj_lfs/base/5_1_grt.odb OUT=build/clock_path/out \
    openroad -no_splash -threads 3 -exit scripts/clock_path_table.tcl

The latest register is ``u_receive.u_filter.g_lookup[1].g_word[1].word_slice[9]$_DFF_P_`` at 443.2 ps with the
sign-off extraction. The estimates now agree with it: 446.5 ps on the global-route parasitics of the routing stage
with the fitted layer table, and 444.5 ps on placement parasitics of the routed database (first full pass: 617.2
extracted against 486 and 419). Of the 443.2 ps, 354.8 ps are cell delay and 88.4 ps wire.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Layers (um)
     - Length (um)
     - Stage (ps), extracted / GRT / placement
     - Arrival (ps), extracted
   * - ``clk``
     - port ``clk``
     - M6 1, M7 2
     - 3.0
     - 1.6 / 2.3 / 1.9
     - 1.6
   * - ``core_clk``
     - ``_70112_`` (AO21x2_ASAP7_75t_SL)
     - none
     - 0.6
     - 22.9 / 23.5 / 23.1
     - 24.4
   * - ``clock_tree_0_clk``
     - ``clock_tree_0`` (BUFx24_ASAP7_75t_SL)
     - M6 65, M7 55
     - 120.2
     - 40.4 / 43.0 / 46.5
     - 64.9
   * - ``clock_tree_1_clk``
     - ``clock_tree_1`` (BUFx24_ASAP7_75t_SL)
     - M6 44, M7 55
     - 98.6
     - 44.7 / 45.5 / 49.4
     - 109.5
   * - ``clock_tree_2_clk``
     - ``clock_tree_2`` (BUFx24_ASAP7_75t_SL)
     - M2 1, M3 2
     - 2.6
     - 29.6 / 30.4 / 30.6
     - 139.1
   * - ``clock_tree_69_clk``
     - ``clock_tree_69`` (BUFx24_ASAP7_75t_SL)
     - M5 1, M6 43, M7 32
     - 76.9
     - 34.0 / 32.6 / 33.0
     - 173.1
   * - ``net19909``
     - ``wire19964`` (BUFx6f_ASAP7_75t_SL)
     - M3 1, M4 1, M5 27, M6 38
     - 66.8
     - 37.1 / 34.2 / 34.2
     - 210.2
   * - ``clock_tree_70_clk``
     - ``clock_tree_70`` (BUFx24_ASAP7_75t_SL)
     - M4 1, M5 1, M6 121, M7 105
     - 227.8
     - 43.0 / 42.2 / 41.8
     - 253.2
   * - ``clock_delay_1922_clk``
     - ``clock_delay_1922`` (BUFx2_ASAP7_75t_L)
     - none
     - 0.2
     - 32.6 / 33.1 / 32.8
     - 285.8
   * - ``clock_tree_86_clk``
     - ``clock_tree_86`` (BUFx24_ASAP7_75t_SL)
     - M3 2, M4 1, M5 3, M6 51, M7 79
     - 137.3
     - 35.6 / 36.5 / 35.1
     - 321.4
   * - ``clock_delay_2333_clk``
     - ``clock_delay_2333`` (BUFx2_ASAP7_75t_L)
     - none
     - 0.2
     - 31.4 / 32.8 / 31.2
     - 352.8
   * - ``clock_tree_88_clk``
     - ``clock_tree_88`` (BUFx24_ASAP7_75t_SL)
     - M2 1, M3 3, M4 3, M5 4, M6 46, M7 50
     - 107.2
     - 54.0 / 54.5 / 50.7
     - 406.8
   * - ``u_receive.u_filter.g_lookup[1].g_word[1].gated_clk_clone_769``
     - ``u_receive.u_filter.g_lookup[1].g_word[1].u_gate.u_icg_clone_769`` (ICGx5_ASAP7_75t_SL)
     - M2 8, M3 8, M4 5
     - 21.1
     - 36.4 / 36.0 / 34.0
     - 443.2

The path has the mux, the root, the trunk buffer halfway to the centre, the centre buffer, the buffer beside it
that starts the north-east quarter, a repeater that the tree builder's clock net repair put on that quarter's first
leg (``wire19964``, a BUFx6f), three levels of quarters, two delay buffers of the balance and the clock gate: twelve
stages of 23 to 54 ps. The centre buffer drives only the four quarter buffers beside it (2.6 um), a stage of 30 ps.

The two delay buffers (64 ps) show that this register is not on the tree's slowest branch: the balance padded its
branch to the target. The skew stage's plan (flow/eco_skew.tcl, ``make eco-skew``) counts the delay buffers on the
path of every clock pin of ``clk``: 8 pins have none, 399 one, 2,121 two, 6,183 three, 1,207 four and 9 five. The
latest pin without one, ``u_transmit.u_store.g_channel[2].g_slice[1].read_slice[1]$_DFF_P_``, is at 426.0 ps. The
tree's own depth therefore sets the insertion at about 426 ps at SS, and the balance's steps of one delay buffer
(about 32 ps at SS) put the padded branches up to 17 ps later. The 350 ps cap needs a tree with fewer stages to the
far registers; the two stages at the centre (60 ps for 80 um) and the repair's repeater are the first to take out.
