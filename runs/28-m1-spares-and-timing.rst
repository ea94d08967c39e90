Run 28: metal revision M1, spare assignment and timing
======================================================

``eco/m1.tcl`` mapped the symmetric clip of the four lanes and the new ID
read onto the base's spare cells, on a copy of the routed release 1.1 base
(commit bccb919, layouts rebuilt on this machine). Two layouts were made and
signed off without ``--record``.

First layout
------------

The ID cone took all 20 of its literals (state[2:0], access_write and
access_addr[15:0]) into four groups beside the ring core, in the south strip.
The three state registers lie about 500 µm north of those groups, so each of
their Q nets gained a branch of that length. Sign-off gave:

::

   setup_slack_ns=0.11794 hold_slack_ns=0.10629 eco_cells_changed=1
   Startpoint: u_ring_core.state[1]$_DFFE_PP0P_
   Endpoint: u_ring_core.xrsp_data[1]$_DFFE_PP_
     3  116.4426    0.7407    0.8413    2.3483 ^ u_ring_core.state[1]$_DFFE_PP0P_/Q
     1   26.9222    0.1868    0.4330    7.8458 ^ spare_1_0_mux2_0/X (sg13g2_mux2_1)

The state register now drove 116 fF, and its path through the core's own
decode to the response word, which was already the block's most critical
register path, lost about 0.5 ns there and 0.43 ns in the new mux. The goal
also counted one removed cell: one tie net had lost every load, its tie cell
drove nothing, and sign-off's netlist reading drops such a cell, although the
cell stays in the layout (base_layers reported 0 changes).

Fix
---

- The three state bits meet in a group of their own beside the state
  registers (group 0_4), and one net goes south. The other 17 literals and
  that net meet in four groups beside the ring core.
- A tie net that loses every load takes a free input of its group from the
  group's other tie net, so every tie cell keeps a load (one such move).

Second layout
-------------

::

   groups by cone: clip0 {3_7 3_8 4_7}, clip1 {5_8 5_7 4_8}, clip2 {6_8 6_7 7_8},
     clip3 {8_8 7_7 8_7}, id_state 0_4, id {0_0 1_0 0_1 2_0}
   spare cells used 85, free 563 (ties not counted), free inputs moved to an unloaded tie net 1
   nets routed again 510 (cones 204, feed 306)
   router violations 0
   antenna violations 0
   figures: setup_slack_ns=0.68557 hold_slack_ns=0.10682 power_mw=48.682 eco_cells_changed=0
   nets_rerouted=1777 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0

The worst path is now access_write to xrsp_data[0] through the new mux
(slack +0.686 ns). It was about +1.1 ns in the base, and the mux adds
0.41 ns. Every other sign-off check passed, and only the record check
failed, because runs/signoff.csv had no row for ``gavdos_lin-m1`` yet.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 25)
     - first layout
     - second layout
   * - setup slack, slow corner
     - +0.882 ns
     - +0.118 ns
     - +0.686 ns
   * - hold slack, fast corner
     - +0.106 ns
     - +0.106 ns
     - +0.107 ns
   * - cells added, removed, resized, moved
     - not applicable
     - 0, 1, 0, 0
     - 0, 0, 0, 0
   * - spare gates used, free
     - 0, 648
     - 85, 563
     - 85, 563
   * - nets routed again (ECO's own, sign-off's count)
     - not applicable
     - 508, 1,665
     - 510, 1,777

Sign-off's count of rerouted nets is larger than the 510 nets that the ECO
routed. We take the difference to be neighbours whose wires the detailed
router moved while it routed the ECO's nets; that was not checked net by
net.

Spare assignment
----------------

From ``build/m1/reports/m1_spares.rpt`` of the second layout. The distance is
the Manhattan distance from the spare cell to the nearest register whose D
pin its cone drives (y_r6[0] of its lane, or xrsp_data[1:0] for the ID
read). Functions: nor is a NOR of two literals (an a21oi_1 does it with A1 and
A2 on one net), nand a NAND, inv an inverter, and-not a mux2_1 with A1 tied
low (~S & A0), or a mux2_1 with A1 on its select (S | A0).

::

   cone   spare                        cell            function gate             to_sink_um
   clip0  spare_3_8_a21oi_0            sg13g2_a21oi_1  nor      m1_clip0_1            158.3
   clip0  spare_3_8_nor2_0             sg13g2_nor2_2   nor      m1_clip0_2            148.0
   clip0  spare_3_8_nor2_1             sg13g2_nor2_2   nor      m1_clip0_3            150.8
   clip0  spare_3_7_nor2_0             sg13g2_nor2_2   nor      m1_clip0_4            151.7
   clip0  spare_3_7_a21oi_0            sg13g2_a21oi_1  nor      m1_clip0_5            162.1
   clip0  spare_3_7_nor2_1             sg13g2_nor2_2   nor      m1_clip0_6            154.6
   clip0  spare_4_7_nor2_0             sg13g2_nor2_2   nor      m1_clip0_7            285.7
   clip0  spare_4_7_nand2_0            sg13g2_nand2_2  nand     m1_clip0_8            279.9
   clip0  spare_3_8_nand2_1            sg13g2_nand2_2  nand     m1_clip0_9            145.1
   clip0  spare_3_7_nand2_1            sg13g2_nand2_2  nand     m1_clip0_10           148.9
   clip0  spare_3_7_nand2_0            sg13g2_nand2_2  nand     m1_clip0_11           146.0
   clip0  spare_4_7_nor2_1             sg13g2_nor2_2   nor      m1_clip0_12           288.5
   clip0  spare_4_7_a21oi_0            sg13g2_a21oi_1  nor      m1_clip0_13           296.0
   clip0  spare_4_7_nand2_1            sg13g2_nand2_2  nand     m1_clip0_14           282.8
   clip0  spare_3_8_inv_0              sg13g2_inv_2    inv      m1_clip0_15           137.9
   clip0  spare_3_8_nand2_0            sg13g2_nand2_2  nand     m1_clip0_16           142.2
   clip1  spare_4_8_nor2_1             sg13g2_nor2_2   nor      m1_clip1_17            72.3
   clip1  spare_5_8_a21oi_0            sg13g2_a21oi_1  nor      m1_clip1_18           213.7
   clip1  spare_4_8_a21oi_0            sg13g2_a21oi_1  nor      m1_clip1_19            79.7
   clip1  spare_4_8_nor2_0             sg13g2_nor2_2   nor      m1_clip1_20            69.4
   clip1  spare_5_8_nor2_0             sg13g2_nor2_2   nor      m1_clip1_21           203.3
   clip1  spare_5_8_nor2_1             sg13g2_nor2_2   nor      m1_clip1_22           206.2
   clip1  spare_5_7_nor2_0             sg13g2_nor2_2   nor      m1_clip1_23           229.8
   clip1  spare_5_7_nand2_1            sg13g2_nand2_2  nand     m1_clip1_24           226.9
   clip1  spare_5_8_nand2_1            sg13g2_nand2_2  nand     m1_clip1_25           200.5
   clip1  spare_5_8_nand2_0            sg13g2_nand2_2  nand     m1_clip1_26           197.6
   clip1  spare_4_8_nand2_1            sg13g2_nand2_2  nand     m1_clip1_27            66.5
   clip1  spare_5_7_nor2_1             sg13g2_nor2_2   nor      m1_clip1_28           232.7
   clip1  spare_5_7_a21oi_0            sg13g2_a21oi_1  nor      m1_clip1_29           240.1
   clip1  spare_5_7_nand2_0            sg13g2_nand2_2  nand     m1_clip1_30           224.0
   clip1  spare_4_8_inv_0              sg13g2_inv_2    inv      m1_clip1_31            59.3
   clip1  spare_4_8_nand2_0            sg13g2_nand2_2  nand     m1_clip1_32            63.7
   clip2  spare_6_8_a21oi_0            sg13g2_a21oi_1  nor      m1_clip2_33           102.8
   clip2  spare_6_8_nor2_1             sg13g2_nor2_2   nor      m1_clip2_34            95.4
   clip2  spare_6_8_nor2_0             sg13g2_nor2_2   nor      m1_clip2_35            92.5
   clip2  spare_6_7_nor2_0             sg13g2_nor2_2   nor      m1_clip2_36           187.0
   clip2  spare_6_7_nor2_1             sg13g2_nor2_2   nor      m1_clip2_37           189.9
   clip2  spare_6_7_a21oi_0            sg13g2_a21oi_1  nor      m1_clip2_38           197.3
   clip2  spare_7_8_nor2_0             sg13g2_nor2_2   nor      m1_clip2_39           226.4
   clip2  spare_7_8_nand2_0            sg13g2_nand2_2  nand     m1_clip2_40           220.7
   clip2  spare_6_8_nand2_1            sg13g2_nand2_2  nand     m1_clip2_41            89.6
   clip2  spare_6_7_nand2_1            sg13g2_nand2_2  nand     m1_clip2_42           184.1
   clip2  spare_6_7_nand2_0            sg13g2_nand2_2  nand     m1_clip2_43           181.3
   clip2  spare_7_8_nor2_1             sg13g2_nor2_2   nor      m1_clip2_44           229.3
   clip2  spare_7_8_a21oi_0            sg13g2_a21oi_1  nor      m1_clip2_45           236.8
   clip2  spare_7_8_nand2_1            sg13g2_nand2_2  nand     m1_clip2_46           223.6
   clip2  spare_6_8_inv_0              sg13g2_inv_2    inv      m1_clip2_47            82.4
   clip2  spare_6_8_nand2_0            sg13g2_nand2_2  nand     m1_clip2_48            86.8
   clip3  spare_8_8_nor2_0             sg13g2_nor2_2   nor      m1_clip3_49           143.6
   clip3  spare_7_7_nor2_1             sg13g2_nor2_2   nor      m1_clip3_50           129.7
   clip3  spare_8_8_nor2_1             sg13g2_nor2_2   nor      m1_clip3_51           146.5
   clip3  spare_8_8_a21oi_0            sg13g2_a21oi_1  nor      m1_clip3_52           153.9
   clip3  spare_7_7_a21oi_0            sg13g2_a21oi_1  nor      m1_clip3_53           137.2
   clip3  spare_7_7_nor2_0             sg13g2_nor2_2   nor      m1_clip3_54           130.2
   clip3  spare_8_7_nor2_0             sg13g2_nor2_2   nor      m1_clip3_55           260.8
   clip3  spare_7_7_nand2_1            sg13g2_nand2_2  nand     m1_clip3_56           133.1
   clip3  spare_7_7_nand2_0            sg13g2_nand2_2  nand     m1_clip3_57           136.0
   clip3  spare_8_8_nand2_1            sg13g2_nand2_2  nand     m1_clip3_58           140.7
   clip3  spare_8_8_nand2_0            sg13g2_nand2_2  nand     m1_clip3_59           137.8
   clip3  spare_8_7_nor2_1             sg13g2_nor2_2   nor      m1_clip3_60           263.6
   clip3  spare_8_7_a21oi_0            sg13g2_a21oi_1  nor      m1_clip3_61           271.1
   clip3  spare_8_7_nand2_1            sg13g2_nand2_2  nand     m1_clip3_62           257.9
   clip3  spare_8_8_inv_0              sg13g2_inv_2    inv      m1_clip3_63           133.5
   clip3  spare_8_7_nand2_0            sg13g2_nand2_2  nand     m1_clip3_64           255.0
   id_state spare_0_4_nor2_0             sg13g2_nor2_2   nor      m1_id_state_65        615.4
   id_state spare_0_4_nand2_0            sg13g2_nand2_2  nand     m1_id_state_66        609.7
   id     spare_0_1_nor2_0             sg13g2_nor2_2   nor      m1_id_67              195.8
   id     spare_0_0_nor2_0             sg13g2_nor2_2   nor      m1_id_68               56.0
   id     spare_0_0_nor2_1             sg13g2_nor2_2   nor      m1_id_69               58.9
   id     spare_0_0_a21oi_0            sg13g2_a21oi_1  nor      m1_id_70               66.3
   id     spare_1_0_nor2_0             sg13g2_nor2_2   nor      m1_id_71              189.4
   id     spare_1_0_nor2_1             sg13g2_nor2_2   nor      m1_id_72              192.3
   id     spare_1_0_a21oi_0            sg13g2_a21oi_1  nor      m1_id_73              199.7
   id     spare_0_1_a21oi_0            sg13g2_a21oi_1  nor      m1_id_74              206.2
   id     spare_0_1_nor2_1             sg13g2_nor2_2   nor      m1_id_75              198.7
   id     spare_0_1_nand2_1            sg13g2_nand2_2  nand     m1_id_76              193.0
   id     spare_0_0_nand2_1            sg13g2_nand2_2  nand     m1_id_77               53.1
   id     spare_0_0_nand2_0            sg13g2_nand2_2  nand     m1_id_78               50.2
   id     spare_1_0_nand2_1            sg13g2_nand2_2  nand     m1_id_79              186.5
   id     spare_2_0_nor2_0             sg13g2_nor2_2   nor      m1_id_80              323.3
   id     spare_2_0_nor2_1             sg13g2_nor2_2   nor      m1_id_81              326.2
   id     spare_2_0_nand2_0            sg13g2_nand2_2  nand     m1_id_82              317.6
   id     spare_2_0_mux2_0             sg13g2_mux2_1   and_not  m1_id_83              330.1
   id     spare_1_0_mux2_0             sg13g2_mux2_1   and_not  m1_id_84              196.1
   id     spare_0_0_mux2_0             sg13g2_mux2_1   or       m1_id_85               62.7
   groups by cone: clip0 {3_7 3_8 4_7}, clip1 {5_8 5_7 4_8}, clip2 {6_8 6_7 7_8}, clip3 {8_8 7_7 8_7}, id_state 0_4, id {0_0 1_0 0_1 2_0}
   spare cells used 85, free 563 (ties not counted), free inputs moved to an unloaded tie net 1

Setup slack of the changed paths
--------------------------------

From ``build/m1/reports/m1_paths.rpt`` of the second layout: the worst setup
slack at the slow corner, on the router's extraction, of every path into a
changed D pin and of every path through a register output that a cone
loads. Sign-off's worst path of the block is the one above.

::

   cone   pin                                                       slack_ns
   clip0  g_lane[0].u_lane.y_r6[0]$_DFF_P_/D                        2.946647
   clip0  g_lane[0].u_lane.y_r6[1]$_DFF_P_/D                        3.705982
   clip0  g_lane[0].u_lane.y_r6[2]$_DFF_P_/D                        3.678393
   clip0  g_lane[0].u_lane.y_r6[3]$_DFF_P_/D                        3.595002
   clip0  g_lane[0].u_lane.y_r6[4]$_DFF_P_/D                        3.631233
   clip0  g_lane[0].u_lane.y_r6[5]$_DFF_P_/D                        3.684414
   clip0  g_lane[0].u_lane.y_r6[6]$_DFF_P_/D                        3.695569
   clip0  g_lane[0].u_lane.y_r6[7]$_DFF_P_/D                        3.702896
   clip0  g_lane[0].u_lane.y_r6[8]$_DFF_P_/D                        4.031391
   clip0  g_lane[0].u_lane.y_r6[9]$_DFF_P_/D                        3.942523
   clip0  g_lane[0].u_lane.y_r6[10]$_DFF_P_/D                       3.976499
   clip0  g_lane[0].u_lane.y_r6[11]$_DFF_P_/D                       3.968762
   clip0  g_lane[0].u_lane.y_r6[12]$_DFF_P_/D                       3.942365
   clip0  g_lane[0].u_lane.y_r6[13]$_DFF_P_/D                        3.99644
   clip0  g_lane[0].u_lane.y_r6[14]$_DFF_P_/D                        3.98939
   clip0  g_lane[0].u_lane.y_r6[15]$_DFF_P_/D                       4.760149
   clip1  g_lane[1].u_lane.y_r6[0]$_DFF_P_/D                        2.607711
   clip1  g_lane[1].u_lane.y_r6[1]$_DFF_P_/D                        3.638756
   clip1  g_lane[1].u_lane.y_r6[2]$_DFF_P_/D                        3.591912
   clip1  g_lane[1].u_lane.y_r6[3]$_DFF_P_/D                        3.628918
   clip1  g_lane[1].u_lane.y_r6[4]$_DFF_P_/D                        3.641187
   clip1  g_lane[1].u_lane.y_r6[5]$_DFF_P_/D                         3.61346
   clip1  g_lane[1].u_lane.y_r6[6]$_DFF_P_/D                        3.649483
   clip1  g_lane[1].u_lane.y_r6[7]$_DFF_P_/D                        3.604468
   clip1  g_lane[1].u_lane.y_r6[8]$_DFF_P_/D                        3.767147
   clip1  g_lane[1].u_lane.y_r6[9]$_DFF_P_/D                        3.808879
   clip1  g_lane[1].u_lane.y_r6[10]$_DFF_P_/D                       3.805336
   clip1  g_lane[1].u_lane.y_r6[11]$_DFF_P_/D                       3.829939
   clip1  g_lane[1].u_lane.y_r6[12]$_DFF_P_/D                       3.844623
   clip1  g_lane[1].u_lane.y_r6[13]$_DFF_P_/D                       3.846729
   clip1  g_lane[1].u_lane.y_r6[14]$_DFF_P_/D                       3.878933
   clip1  g_lane[1].u_lane.y_r6[15]$_DFF_P_/D                       4.431876
   clip2  g_lane[2].u_lane.y_r6[0]$_DFF_P_/D                        2.769179
   clip2  g_lane[2].u_lane.y_r6[1]$_DFF_P_/D                        3.553501
   clip2  g_lane[2].u_lane.y_r6[2]$_DFF_P_/D                        3.605553
   clip2  g_lane[2].u_lane.y_r6[3]$_DFF_P_/D                        3.575581
   clip2  g_lane[2].u_lane.y_r6[4]$_DFF_P_/D                        3.454884
   clip2  g_lane[2].u_lane.y_r6[5]$_DFF_P_/D                        3.596033
   clip2  g_lane[2].u_lane.y_r6[6]$_DFF_P_/D                        3.470805
   clip2  g_lane[2].u_lane.y_r6[7]$_DFF_P_/D                        3.628301
   clip2  g_lane[2].u_lane.y_r6[8]$_DFF_P_/D                         4.05507
   clip2  g_lane[2].u_lane.y_r6[9]$_DFF_P_/D                        4.043125
   clip2  g_lane[2].u_lane.y_r6[10]$_DFF_P_/D                       4.068438
   clip2  g_lane[2].u_lane.y_r6[11]$_DFF_P_/D                       4.057207
   clip2  g_lane[2].u_lane.y_r6[12]$_DFF_P_/D                       4.051645
   clip2  g_lane[2].u_lane.y_r6[13]$_DFF_P_/D                       4.052371
   clip2  g_lane[2].u_lane.y_r6[14]$_DFF_P_/D                       4.043009
   clip2  g_lane[2].u_lane.y_r6[15]$_DFF_P_/D                       4.406492
   clip3  g_lane[3].u_lane.y_r6[0]$_DFF_P_/D                        2.208831
   clip3  g_lane[3].u_lane.y_r6[1]$_DFF_P_/D                        3.444389
   clip3  g_lane[3].u_lane.y_r6[2]$_DFF_P_/D                        3.274126
   clip3  g_lane[3].u_lane.y_r6[3]$_DFF_P_/D                        3.344581
   clip3  g_lane[3].u_lane.y_r6[4]$_DFF_P_/D                        3.443622
   clip3  g_lane[3].u_lane.y_r6[5]$_DFF_P_/D                        3.409927
   clip3  g_lane[3].u_lane.y_r6[6]$_DFF_P_/D                        3.426296
   clip3  g_lane[3].u_lane.y_r6[7]$_DFF_P_/D                        3.155978
   clip3  g_lane[3].u_lane.y_r6[8]$_DFF_P_/D                        3.264397
   clip3  g_lane[3].u_lane.y_r6[9]$_DFF_P_/D                        3.199588
   clip3  g_lane[3].u_lane.y_r6[10]$_DFF_P_/D                       3.090863
   clip3  g_lane[3].u_lane.y_r6[11]$_DFF_P_/D                       3.198976
   clip3  g_lane[3].u_lane.y_r6[12]$_DFF_P_/D                       3.244316
   clip3  g_lane[3].u_lane.y_r6[13]$_DFF_P_/D                       3.151466
   clip3  g_lane[3].u_lane.y_r6[14]$_DFF_P_/D                       3.142129
   clip3  g_lane[3].u_lane.y_r6[15]$_DFF_P_/D                       4.241628
   id_state u_ring_core.state[0]$_DFFE_PP0P_/Q                        0.921713
   id_state u_ring_core.state[1]$_DFFE_PP0P_/Q                        0.971742
   id_state u_ring_core.state[2]$_DFFE_PP0P_/Q                        0.888197
   id     u_ring_core.xrsp_data[0]$_DFFE_PP_/D                      0.888197
   id     u_ring_core.xrsp_data[1]$_DFFE_PP_/D                      1.133897
   id     u_ring_core.access_write$_DFFE_PP_/Q                      0.933488
   id     u_ring_core.access_addr[0]$_DFFE_PP_/Q                    1.669145
   id     u_ring_core.access_addr[1]$_DFFE_PP_/Q                    1.671809
   id     u_ring_core.access_addr[2]$_DFFE_PP_/Q                    1.406894
   id     u_ring_core.access_addr[3]$_DFFE_PP_/Q                    1.449852
   id     u_ring_core.access_addr[4]$_DFFE_PP_/Q                    1.633734
   id     u_ring_core.access_addr[5]$_DFFE_PP_/Q                     1.64809
   id     u_ring_core.access_addr[6]$_DFFE_PP_/Q                    1.764099
   id     u_ring_core.access_addr[7]$_DFFE_PP_/Q                    1.570396
   id     u_ring_core.access_addr[8]$_DFFE_PP_/Q                    1.617898
   id     u_ring_core.access_addr[9]$_DFFE_PP_/Q                    1.052285
   id     u_ring_core.access_addr[10]$_DFFE_PP_/Q                     1.2555
   id     u_ring_core.access_addr[11]$_DFFE_PP_/Q                   1.217221
   id     u_ring_core.access_addr[12]$_DFFE_PP_/Q                   1.198358
   id     u_ring_core.access_addr[13]$_DFFE_PP_/Q                   1.410825
   id     u_ring_core.access_addr[14]$_DFFE_PP_/Q                    1.30786
   id     u_ring_core.access_addr[15]$_DFFE_PP_/Q                   1.326659
