Worst paths
-----------

Each mode's worst setup path at SS and worst hold path at FF, as the slack check of the sign-off run in ``build/signoff/dunstable_ofdm`` gives them, with the unit taken from the first part of each hierarchical name (top for ports and top-level cells).

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - startpoint
     - endpoint
     - unit
     - slack (ps)
   * - setup
     - func
     - SS
     - ``u_ifft_engine.operand[417]$_DFFE_PP_/QN``
     - ``u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_/D``
     - u_ifft_engine
     - +53.3
   * - setup
     - shift
     - SS
     - ``u_core_occ.shift_previous$_SDFF_PP0_/QN``
     - ``u_core_occ.burst[0]$_SDFF_PP0_/D``
     - u_core_occ
     - +274.1
   * - setup
     - capture
     - SS
     - ``u_ifft_engine.operand[417]$_DFFE_PP_/QN``
     - ``u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_/D``
     - u_ifft_engine
     - +53.3
   * - hold
     - func
     - FF
     - ``u_allocator.grid_data1[186]$_DFFE_PP_/QN``
     - ``u_allocator.grid_data1[67]$_DFFE_PP_/SI``
     - u_allocator
     - +19.0
   * - hold
     - shift
     - FF
     - ``u_allocator.grid_data1[186]$_DFFE_PP_/QN``
     - ``u_allocator.grid_data1[67]$_DFFE_PP_/SI``
     - u_allocator
     - +19.0
   * - hold
     - capture
     - FF
     - ``ring_in_data[4]``
     - ``u_ring_node.reg_write_data[4]$_DFF_P_/D``
     - top to u_ring_node
     - +17.8

Worst setup path (func at SS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func and capture modes share this worst slack, and the breakdown is that of func.

The breakdown comes from the project's own timer session on the routed layout with the SS parasitics and the func constraints (``make worst-paths``), not from sign-off, whose reports do not split cell from wire delay. The session gives +43.9 ps against sign-off's +53.3 ps (-9.4 ps). It reads the layout's own SPEF (``final_ss.spef``), while sign-off extracts the parasitics afresh. Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect is the slack of the same session with every derate set to 1.

.. list-table::
   :header-rows: 1

   * - stage
     - ps
   * - launch clock edge
     - 0.0
   * - launch clock source latency
     - 0.0
   * - launch clock network latency
     - +368.0
   * - data path cell delay (27 cells)
     - +772.4
   * - data path wire delay
     - +8.1
   * - SRAM access on the path
     - no SRAM on the path
   * - data arrival
     - +1148.2
   * - capture clock edge
     - +888.9
   * - capture clock source latency
     - 0.0
   * - capture clock network latency
     - +313.2
   * - clock skew (capture minus launch)
     - -54.8
   * - clock reconvergence pessimism removal
     - +30.7
   * - clock skew after pessimism removal
     - -24.1
   * - clock uncertainty
     - -26.7
   * - library setup time
     - -14.0
   * - data required
     - +1192.1
   * - slack
     - +43.9
   * - slack without derates
     - +94.1
   * - derate effect on the slack
     - -50.2
   * - sign-off slack
     - +53.3

Cell delay limits this path: its 27 cells take 772 ps and its wires 8 ps, and the capture clock arrives 24 ps before the launch clock once the reconvergence pessimism is removed. (The sentence is a template, filled in from the table and naming its largest share.)

Sign-off's report (``timing/func/SS/setup.rpt``):

::

  Startpoint: u_ifft_engine.operand[417]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3992    0.0164    0.0055    0.0055 ^ core_clk (in)
       1    9.4723    0.0178    0.0248    0.0303 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
       1   15.0859    0.0236    0.0320    0.0622 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
       1    8.8751    0.0186    0.0394    0.1017 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
       2    2.8868    0.0159    0.0324    0.1341 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
       1    0.6401    0.0107    0.0140    0.1480 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    2.8250    0.0282    0.0255    0.1735 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       2   21.3917    0.0210    0.0293    0.2028 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       3   33.3648    0.0331    0.0296    0.2324 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
       3   21.5794    0.0319    0.0509    0.2833 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
      19   41.1952    0.0400    0.0408    0.3241 ^ clkbuf_4_9__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      43   27.3123    0.0447    0.0492    0.3733 ^ clkbuf_leaf_180_u_core_occ_u_mux_clk_out/Y (BUFx8_ASAP7_75t_SL)
                      0.0450    0.0019    0.3752 ^ u_ifft_engine.operand[417]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       2    2.1581    0.0496    0.1033    0.4786 ^ u_ifft_engine.operand[417]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       3    3.5383    0.0264    0.0156    0.4942 v _087013_/Y (INVx2_ASAP7_75t_SL)
       2    1.7211    0.0314    0.0212    0.5153 ^ _106354_/Y (AOI22x1_ASAP7_75t_SL)
       1    1.2166    0.0221    0.0317    0.5470 ^ _122356_/Y (AND4x1_ASAP7_75t_SL)
       4    3.9802    0.0208    0.0135    0.5605 v _122357_/Y (INVx2_ASAP7_75t_SL)
       2    2.0751    0.0241    0.0288    0.5894 v remap14735/Y (XOR2x1_ASAP7_75t_SL)
       4    6.6352    0.0413    0.0490    0.6383 ^ _131271_/Y (XOR2x2_ASAP7_75t_SL)
       1    1.5136    0.0168    0.0400    0.6783 v _134962_/Y (XOR2x2_ASAP7_75t_L)
       3    2.4266    0.0265    0.0345    0.7128 v _135005_/Y (XOR2x1_ASAP7_75t_L)
       2    1.2561    0.0143    0.0294    0.7422 v _135067_/Y (MAJx2_ASAP7_75t_SL)
       2    1.1261    0.0161    0.0113    0.7536 ^ _135068_/Y (INVx1_ASAP7_75t_SL)
       2    2.1261    0.0189    0.0257    0.7793 ^ _135169_/Y (MAJx2_ASAP7_75t_SL)
       2    1.7243    0.0165    0.0246    0.8039 ^ _138473_/Y (MAJx2_ASAP7_75t_SL)
       4    2.9659    0.0271    0.0153    0.8192 v _138474_/Y (AOI21x1_ASAP7_75t_SL)
       5    3.8445    0.0238    0.0357    0.8549 v _138478_/Y (MAJx2_ASAP7_75t_SL)
       3    2.3197    0.0168    0.0300    0.8849 v _139736_/Y (OA21x2_ASAP7_75t_SL)
       2    1.4576    0.0171    0.0242    0.9091 v _139738_/Y (AO21x1_ASAP7_75t_SL)
       3    3.0708    0.0192    0.0284    0.9375 v _139742_/Y (OA21x2_ASAP7_75t_SL)
       1    0.9636    0.0161    0.0120    0.9495 ^ _139743_/Y (INVx1_ASAP7_75t_SL)
       3    1.8058    0.0404    0.0227    0.9722 v _141794_/Y (AOI221x1_ASAP7_75t_SL)
       3    2.0268    0.0167    0.0293    1.0016 v _141896_/Y (OA21x2_ASAP7_75t_SL)
       2    2.0223    0.0158    0.0275    1.0291 v remap14970/Y (AO21x2_ASAP7_75t_SL)
       1    1.3156    0.0246    0.0154    1.0445 ^ remap14971/Y (OAI21x1_ASAP7_75t_SL)
       1    1.5465    0.0174    0.0286    1.0731 ^ remap14537/Y (AND3x2_ASAP7_75t_SL)
       1    1.4593    0.0236    0.0323    1.1054 ^ remap19201/Y (AND4x1_ASAP7_75t_SL)
       1    0.5854    0.0221    0.0084    1.1138 v _142056_/Y (AOI21x1_ASAP7_75t_SL)
       1    0.5586    0.0106    0.0324    1.1462 v hold21953/Y (BUFx2_ASAP7_75t_R)
                      0.0106    0.0000    1.1463 v u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.1463   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1    1.1155    0.0143    0.0040    0.8929 ^ core_clk (in)
       1    9.1887    0.0175    0.0219    0.9147 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
       1   14.8022    0.0232    0.0286    0.9433 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
       1    8.7443    0.0184    0.0353    0.9786 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
       2    2.0906    0.0141    0.0282    1.0068 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
       1    0.5818    0.0101    0.0122    1.0190 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    2.2773    0.0178    0.0209    1.0399 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       2   20.2050    0.0199    0.0242    1.0640 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       3   32.3569    0.0322    0.0260    1.0901 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
       4   29.3499    0.0313    0.0408    1.1308 ^ clkbuf_2_4_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      15   34.7342    0.0351    0.0343    1.1651 ^ clkbuf_4_11__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      52   28.3837    0.0357    0.0408    1.2059 ^ clkbuf_leaf_203_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0368    0.0032    1.2091 ^ u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0267    1.1824   clock uncertainty
                                0.0312    1.2136   clock reconvergence pessimism
                               -0.0141    1.1996   library setup time
                                          1.1996   data required time
  -------------------------------------------------------------------------------------
                                          1.1996   data required time
                                         -1.1463   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0533   slack (MET)

The project's own session's report, with the wire delays on the input pins:

::

  Startpoint: u_ifft_engine.operand[417]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.4232    0.0165    0.0056    0.0056 ^ core_clk (in)
                      0.0165    0.0000    0.0056 ^ clkbuf_port_core_clk15206/A (BUFx12_ASAP7_75t_SL)
       1    8.3470    0.0171    0.0245    0.0301 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
                      0.0206    0.0042    0.0343 ^ clkbuf_root_core_clk_115207/A (BUFx12_ASAP7_75t_SL)
       1   14.2373    0.0229    0.0272    0.0615 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
                      0.0302    0.0070    0.0685 ^ clkbuf_root_core_clk_215208/A (BUFx12_ASAP7_75t_SL)
       1    8.2462    0.0176    0.0277    0.0962 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
                      0.0205    0.0038    0.1001 ^ clkbuf_root_core_clk_315209/A (BUFx4_ASAP7_75t_SL)
       2    2.9153    0.0158    0.0273    0.1274 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
                      0.0159    0.0002    0.1276 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.6932    0.0112    0.0140    0.1416 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0112    0.0001    0.1417 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    2.8912    0.0287    0.0257    0.1674 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0288    0.0005    0.1679 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       2   21.1042    0.0214    0.0287    0.1966 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0255    0.0045    0.2011 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       3   32.9650    0.0330    0.0247    0.2258 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0515    0.0135    0.2394 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
       3   22.0167    0.0319    0.0364    0.2758 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0383    0.0078    0.2836 ^ clkbuf_4_9__f_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
      19   40.8531    0.0396    0.0327    0.3163 ^ clkbuf_4_9__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0418    0.0053    0.3216 ^ clkbuf_leaf_180_u_core_occ_u_mux_clk_out/A (BUFx8_ASAP7_75t_SL)
      43   28.9004    0.0470    0.0445    0.3661 ^ clkbuf_leaf_180_u_core_occ_u_mux_clk_out/Y (BUFx8_ASAP7_75t_SL)
                      0.0472    0.0020    0.3680 ^ u_ifft_engine.operand[417]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       2    2.2993    0.0516    0.1053    0.4733 ^ u_ifft_engine.operand[417]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                      0.0516    0.0001    0.4734 ^ _087013_/A (INVx2_ASAP7_75t_SL)
       3    3.7200    0.0276    0.0162    0.4895 v _087013_/Y (INVx2_ASAP7_75t_SL)
                      0.0276    0.0007    0.4902 v _106354_/A2 (AOI22x1_ASAP7_75t_SL)
       2    1.7762    0.0320    0.0210    0.5112 ^ _106354_/Y (AOI22x1_ASAP7_75t_SL)
                      0.0320    0.0001    0.5113 ^ _122356_/D (AND4x1_ASAP7_75t_SL)
       1    1.2199    0.0222    0.0316    0.5429 ^ _122356_/Y (AND4x1_ASAP7_75t_SL)
                      0.0222    0.0000    0.5429 ^ _122357_/A (INVx2_ASAP7_75t_SL)
       4    4.0429    0.0210    0.0136    0.5566 v _122357_/Y (INVx2_ASAP7_75t_SL)
                      0.0210    0.0005    0.5570 v remap14735/B (XOR2x1_ASAP7_75t_SL)
       2    2.1093    0.0243    0.0285    0.5855 v remap14735/Y (XOR2x1_ASAP7_75t_SL)
                      0.0243    0.0001    0.5857 v _131271_/B (XOR2x2_ASAP7_75t_SL)
       4    7.0011    0.0431    0.0498    0.6355 ^ _131271_/Y (XOR2x2_ASAP7_75t_SL)
                      0.0434    0.0022    0.6377 ^ _134962_/A (XOR2x2_ASAP7_75t_L)
       1    1.5282    0.0169    0.0380    0.6756 v _134962_/Y (XOR2x2_ASAP7_75t_L)
                      0.0169    0.0001    0.6758 v _135005_/A (XOR2x1_ASAP7_75t_L)
       3    2.4899    0.0269    0.0346    0.7103 v _135005_/Y (XOR2x1_ASAP7_75t_L)
                      0.0269    0.0003    0.7106 v _135067_/A (MAJx2_ASAP7_75t_SL)
       2    1.3030    0.0144    0.0294    0.7400 v _135067_/Y (MAJx2_ASAP7_75t_SL)
                      0.0144    0.0001    0.7401 v _135068_/A (INVx1_ASAP7_75t_SL)
       2    1.1488    0.0164    0.0114    0.7515 ^ _135068_/Y (INVx1_ASAP7_75t_SL)
                      0.0164    0.0000    0.7515 ^ _135169_/A (MAJx2_ASAP7_75t_SL)
       2    2.1725    0.0191    0.0259    0.7774 ^ _135169_/Y (MAJx2_ASAP7_75t_SL)
                      0.0191    0.0002    0.7775 ^ _138473_/C (MAJx2_ASAP7_75t_SL)
       2    1.7589    0.0167    0.0246    0.8021 ^ _138473_/Y (MAJx2_ASAP7_75t_SL)
                      0.0167    0.0001    0.8022 ^ _138474_/A2 (AOI21x1_ASAP7_75t_SL)
       4    3.0168    0.0274    0.0153    0.8176 v _138474_/Y (AOI21x1_ASAP7_75t_SL)
                      0.0274    0.0003    0.8179 v _138478_/A (MAJx2_ASAP7_75t_SL)
       5    3.9474    0.0242    0.0357    0.8535 v _138478_/Y (MAJx2_ASAP7_75t_SL)
                      0.0243    0.0008    0.8544 v _139736_/A2 (OA21x2_ASAP7_75t_SL)
       3    2.4222    0.0171    0.0295    0.8839 v _139736_/Y (OA21x2_ASAP7_75t_SL)
                      0.0172    0.0003    0.8842 v _139738_/A2 (AO21x1_ASAP7_75t_SL)
       2    1.5574    0.0178    0.0244    0.9086 v _139738_/Y (AO21x1_ASAP7_75t_SL)
                      0.0178    0.0002    0.9088 v _139742_/A1 (OA21x2_ASAP7_75t_SL)
       3    3.1444    0.0195    0.0285    0.9373 v _139742_/Y (OA21x2_ASAP7_75t_SL)
                      0.0196    0.0005    0.9378 v _139743_/A (INVx1_ASAP7_75t_SL)
       1    0.9854    0.0164    0.0117    0.9495 ^ _139743_/Y (INVx1_ASAP7_75t_SL)
                      0.0164    0.0001    0.9495 ^ _141794_/A2 (AOI221x1_ASAP7_75t_SL)
       3    1.8529    0.0410    0.0230    0.9725 v _141794_/Y (AOI221x1_ASAP7_75t_SL)
                      0.0410    0.0001    0.9726 v _141896_/A1 (OA21x2_ASAP7_75t_SL)
       3    2.0762    0.0169    0.0294    1.0021 v _141896_/Y (OA21x2_ASAP7_75t_SL)
                      0.0169    0.0002    1.0022 v remap14970/A1 (AO21x2_ASAP7_75t_SL)
       2    2.0556    0.0159    0.0275    1.0297 v remap14970/Y (AO21x2_ASAP7_75t_SL)
                      0.0159    0.0001    1.0298 v remap14971/A1 (OAI21x1_ASAP7_75t_SL)
       1    1.3769    0.0252    0.0156    1.0454 ^ remap14971/Y (OAI21x1_ASAP7_75t_SL)
                      0.0252    0.0003    1.0457 ^ remap14537/C (AND3x2_ASAP7_75t_SL)
       1    1.6908    0.0181    0.0288    1.0745 ^ remap14537/Y (AND3x2_ASAP7_75t_SL)
                      0.0182    0.0003    1.0748 ^ remap19201/B (AND4x1_ASAP7_75t_SL)
       1    1.5209    0.0242    0.0324    1.1072 ^ remap19201/Y (AND4x1_ASAP7_75t_SL)
                      0.0242    0.0003    1.1075 ^ _142056_/A2 (AOI21x1_ASAP7_75t_SL)
       1    0.5934    0.0222    0.0082    1.1156 v _142056_/Y (AOI21x1_ASAP7_75t_SL)
                      0.0222    0.0001    1.1157 v hold21953/A (BUFx2_ASAP7_75t_R)
       1    0.5725    0.0107    0.0325    1.1482 v hold21953/Y (BUFx2_ASAP7_75t_R)
                      0.0107    0.0000    1.1482 v u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.1482   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1    1.1396    0.0145    0.0041    0.8929 ^ core_clk (in)
                      0.0145    0.0000    0.8929 ^ clkbuf_port_core_clk15206/A (BUFx12_ASAP7_75t_SL)
       1    8.0634    0.0167    0.0216    0.9145 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
                      0.0200    0.0036    0.9182 ^ clkbuf_root_core_clk_115207/A (BUFx12_ASAP7_75t_SL)
       1   13.9537    0.0226    0.0244    0.9426 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
                      0.0295    0.0062    0.9487 ^ clkbuf_root_core_clk_215208/A (BUFx12_ASAP7_75t_SL)
       1    8.1154    0.0174    0.0249    0.9737 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
                      0.0202    0.0034    0.9770 ^ clkbuf_root_core_clk_315209/A (BUFx4_ASAP7_75t_SL)
       2    2.1191    0.0141    0.0237    1.0007 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
                      0.0141    0.0001    1.0009 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.6349    0.0106    0.0122    1.0131 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0106    0.0000    1.0132 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    2.3435    0.0181    0.0211    1.0343 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0181    0.0004    1.0347 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       2   19.9175    0.0202    0.0237    1.0583 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0238    0.0037    1.0620 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       3   31.9571    0.0321    0.0220    1.0840 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0527    0.0131    1.0971 ^ clkbuf_2_4_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       4   29.4063    0.0315    0.0273    1.1244 ^ clkbuf_2_4_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0369    0.0063    1.1307 ^ clkbuf_4_11__f_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
      15   34.5789    0.0349    0.0275    1.1583 ^ clkbuf_4_11__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0392    0.0061    1.1643 ^ clkbuf_leaf_203_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      52   28.6271    0.0359    0.0346    1.1990 ^ clkbuf_leaf_203_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0370    0.0031    1.2021 ^ u_ifft_engine.u_butterfly.s1_saturated$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0267    1.1754   clock uncertainty
                                0.0307    1.2061   clock reconvergence pessimism
                               -0.0140    1.1921   library setup time
                                          1.1921   data required time
  -------------------------------------------------------------------------------------
                                          1.1921   data required time
                                         -1.1482   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0439   slack (MET)

Worst hold path (capture at FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown comes from the project's own timer session on the routed layout with the FF parasitics and the capture constraints (``make worst-paths``), not from sign-off, whose reports do not split cell from wire delay. The session gives +18.4 ps against sign-off's +17.8 ps (+0.6 ps). It reads the layout's own SPEF (``final_ff.spef``), while sign-off extracts the parasitics afresh. Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect is the slack of the same session with every derate set to 1.

.. list-table::
   :header-rows: 1

   * - stage
     - ps
   * - launch clock edge
     - 0.0
   * - launch clock source latency
     - 0.0
   * - launch clock network latency
     - +215.9
   * - data path cell delay (3 cells)
     - +50.3
   * - data path wire delay
     - +10.0
   * - SRAM access on the path
     - no SRAM on the path
   * - data arrival
     - +276.2
   * - capture clock edge
     - 0.0
   * - capture clock source latency
     - 0.0
   * - capture clock network latency
     - +248.8
   * - clock skew (capture minus launch)
     - +32.9
   * - clock reconvergence pessimism removal
     - 0.0
   * - clock skew after pessimism removal
     - +32.9
   * - clock uncertainty
     - +8.0
   * - library hold time
     - +1.0
   * - data required
     - +257.9
   * - slack
     - +18.4
   * - slack without derates
     - +44.7
   * - derate effect on the slack
     - -26.3
   * - sign-off slack
     - +17.8

Clock skew limits this path: its 3 cells and their wires take in 60 ps, against a capture clock 33 ps after the launch clock once the reconvergence pessimism is removed, a library hold time of 1 ps and an uncertainty of 8 ps. (The sentence is a template, filled in from the table and naming its largest share.)

Sign-off's report (``timing/capture/FF/hold.rpt``):

::

  Startpoint: ring_in_data[4] (input port clocked by test_clk)
  Endpoint: u_ring_node.reg_write_data[4]$_DFF_P_
            (rising edge-triggered flip-flop clocked by test_clk)
  Path Group: test_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3917    0.0074    0.0022    0.0022 ^ test_clk (in)
       2    9.2879    0.0101    0.0132    0.0154 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
       1    9.1218    0.0102    0.0185    0.0339 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
       2   10.8741    0.0108    0.0193    0.0532 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
       1    8.6681    0.0103    0.0199    0.0731 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
       3    3.0645    0.0085    0.0180    0.0911 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
       1    0.4658    0.0048    0.0120    0.1031 ^ clkbuf_test_delay_ring_clk_115261/Y (BUFx2_ASAP7_75t_R)
       1    0.5737    0.0051    0.0108    0.1140 ^ clkbuf_test_delay_ring_clk_215265/Y (BUFx2_ASAP7_75t_R)
       1    0.4704    0.0048    0.0108    0.1247 ^ clkbuf_test_delay_ring_clk_315266/Y (BUFx2_ASAP7_75t_R)
       1    0.4671    0.0048    0.0107    0.1354 ^ clkbuf_test_delay_ring_clk_415267/Y (BUFx2_ASAP7_75t_R)
       1    1.1918    0.0068    0.0118    0.1472 ^ clkbuf_test_delay_ring_clk_515268/Y (BUFx2_ASAP7_75t_R)
       1   15.0007    0.0109    0.0132    0.1604 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
       1    2.6170    0.0105    0.0225    0.1829 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
      13   31.4479    0.0184    0.0164    0.1993 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
      28   15.8194    0.0138    0.0206    0.2199 ^ clkbuf_leaf_2__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0140    0.0008    0.2207 ^ u_config_regs.staged[149]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0000    0.2207 v input external delay
       1    1.3803    0.0068    0.0021    0.2229 v ring_in_data[4] (in)
       2   11.8566    0.0369    0.0219    0.2447 v input11272/Y (BUFx2_ASAP7_75t_R)
       3    4.8799    0.0184    0.0340    0.2788 v _121204_/Y (AND2x2_ASAP7_75t_R)
                      0.0194    0.0022    0.2809 v u_ring_node.reg_write_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          0.2809   data arrival time

                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.6597    0.0083    0.0029    0.0029 ^ test_clk (in)
       2    9.6793    0.0103    0.0148    0.0177 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
       1    9.3898    0.0103    0.0208    0.0385 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
       2   11.2656    0.0109    0.0216    0.0601 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
       1    8.9360    0.0104    0.0223    0.0824 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
       3    3.7288    0.0087    0.0203    0.1027 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
       1    0.5941    0.0051    0.0136    0.1163 ^ clkbuf_test_delay_ring_clk_115261/Y (BUFx2_ASAP7_75t_R)
       1    0.7020    0.0054    0.0123    0.1286 ^ clkbuf_test_delay_ring_clk_215265/Y (BUFx2_ASAP7_75t_R)
       1    0.5988    0.0051    0.0122    0.1409 ^ clkbuf_test_delay_ring_clk_315266/Y (BUFx2_ASAP7_75t_R)
       1    0.5954    0.0051    0.0121    0.1530 ^ clkbuf_test_delay_ring_clk_415267/Y (BUFx2_ASAP7_75t_R)
       1    1.4598    0.0076    0.0136    0.1666 ^ clkbuf_test_delay_ring_clk_515268/Y (BUFx2_ASAP7_75t_R)
       1   15.1215    0.0109    0.0148    0.1814 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
       1    3.1555    0.0155    0.0260    0.2073 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
      13   35.5834    0.0202    0.0194    0.2267 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
      28   19.2259    0.0159    0.0254    0.2521 ^ clkbuf_leaf_7__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0168    0.0021    0.2542 ^ u_ring_node.reg_write_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.2622   clock uncertainty
                                0.0000    0.2622   clock reconvergence pessimism
                                0.0009    0.2631   library hold time
                                          0.2631   data required time
  -------------------------------------------------------------------------------------
                                          0.2631   data required time
                                         -0.2809   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0178   slack (MET)

The project's own session's report, with the wire delays on the input pins:

::

  Startpoint: ring_in_data[4] (input port clocked by test_clk)
  Endpoint: u_ring_node.reg_write_data[4]$_DFF_P_
            (rising edge-triggered flip-flop clocked by test_clk)
  Path Group: test_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.4113    0.0075    0.0023    0.0023 ^ test_clk (in)
                      0.0075    0.0000    0.0023 ^ clkbuf_port_test_clk15219/A (BUFx12_ASAP7_75t_SL)
       2    8.6443    0.0102    0.0132    0.0155 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
                      0.0144    0.0033    0.0187 ^ clkbuf_root_test_clk_115225/A (BUFx12_ASAP7_75t_SL)
       1    8.7767    0.0104    0.0144    0.0331 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
                      0.0149    0.0034    0.0365 ^ clkbuf_root_test_clk_215226/A (BUFx12_ASAP7_75t_SL)
       2   10.6575    0.0113    0.0148    0.0513 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
                      0.0163    0.0037    0.0550 ^ clkbuf_root_test_clk_315227/A (BUFx12_ASAP7_75t_SL)
       1    8.6556    0.0104    0.0147    0.0697 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
                      0.0146    0.0033    0.0730 ^ clkbuf_root_test_clk_415228/A (BUFx12_ASAP7_75t_SL)
       3    3.0989    0.0083    0.0136    0.0866 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
                      0.0084    0.0003    0.0868 ^ clkbuf_test_delay_ring_clk_115261/A (BUFx2_ASAP7_75t_R)
       1    0.4741    0.0048    0.0117    0.0985 ^ clkbuf_test_delay_ring_clk_115261/Y (BUFx2_ASAP7_75t_R)
                      0.0048    0.0000    0.0986 ^ clkbuf_test_delay_ring_clk_215265/A (BUFx2_ASAP7_75t_R)
       1    0.5881    0.0051    0.0108    0.1094 ^ clkbuf_test_delay_ring_clk_215265/Y (BUFx2_ASAP7_75t_R)
                      0.0051    0.0000    0.1094 ^ clkbuf_test_delay_ring_clk_315266/A (BUFx2_ASAP7_75t_R)
       1    0.4799    0.0048    0.0108    0.1202 ^ clkbuf_test_delay_ring_clk_315266/Y (BUFx2_ASAP7_75t_R)
                      0.0048    0.0000    0.1202 ^ clkbuf_test_delay_ring_clk_415267/A (BUFx2_ASAP7_75t_R)
       1    0.4750    0.0048    0.0107    0.1309 ^ clkbuf_test_delay_ring_clk_415267/Y (BUFx2_ASAP7_75t_R)
                      0.0048    0.0000    0.1309 ^ clkbuf_test_delay_ring_clk_515268/A (BUFx2_ASAP7_75t_R)
       1    1.1952    0.0068    0.0118    0.1427 ^ clkbuf_test_delay_ring_clk_515268/Y (BUFx2_ASAP7_75t_R)
                      0.0068    0.0000    0.1427 ^ clkbuf_test_ring_clk15224/A (BUFx12_ASAP7_75t_SL)
       1   14.9543    0.0116    0.0132    0.1560 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
                      0.0315    0.0087    0.1647 ^ u_ring_mux.u_mux/B1 (AO22x2_ASAP7_75t_SL)
       1    2.6937    0.0107    0.0131    0.1778 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0107    0.0003    0.1782 ^ clkbuf_0__015463_/A (BUFx24_ASAP7_75t_SL)
      13   31.8447    0.0186    0.0161    0.1943 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
                      0.0212    0.0033    0.1976 ^ clkbuf_leaf_2__015463_/A (BUFx12_ASAP7_75t_SL)
      28   16.9036    0.0143    0.0175    0.2151 ^ clkbuf_leaf_2__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0145    0.0008    0.2158 ^ u_config_regs.staged[155]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0000    0.2158 v input external delay
       1    1.4606    0.0070    0.0022    0.2181 v ring_in_data[4] (in)
                      0.0070    0.0000    0.2181 v input11272/A (BUFx2_ASAP7_75t_R)
       2   12.0510    0.0368    0.0234    0.2415 v input11272/Y (BUFx2_ASAP7_75t_R)
                      0.0406    0.0059    0.2474 v _121204_/B (AND2x2_ASAP7_75t_R)
       3    5.1708    0.0186    0.0269    0.2743 v _121204_/Y (AND2x2_ASAP7_75t_R)
                      0.0193    0.0019    0.2762 v u_ring_node.reg_write_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          0.2762   data arrival time

                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.6793    0.0083    0.0030    0.0030 ^ test_clk (in)
                      0.0083    0.0000    0.0030 ^ clkbuf_port_test_clk15219/A (BUFx12_ASAP7_75t_SL)
       2    9.0357    0.0103    0.0148    0.0178 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
                      0.0150    0.0038    0.0216 ^ clkbuf_root_test_clk_115225/A (BUFx12_ASAP7_75t_SL)
       1    9.0447    0.0106    0.0160    0.0376 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
                      0.0154    0.0039    0.0415 ^ clkbuf_root_test_clk_215226/A (BUFx12_ASAP7_75t_SL)
       2   11.0489    0.0114    0.0165    0.0580 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
                      0.0167    0.0043    0.0623 ^ clkbuf_root_test_clk_315227/A (BUFx12_ASAP7_75t_SL)
       1    8.9236    0.0105    0.0164    0.0786 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
                      0.0151    0.0038    0.0824 ^ clkbuf_root_test_clk_415228/A (BUFx12_ASAP7_75t_SL)
       3    3.7632    0.0086    0.0153    0.0977 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
                      0.0086    0.0003    0.0981 ^ clkbuf_test_delay_ring_clk_115261/A (BUFx2_ASAP7_75t_R)
       1    0.6024    0.0052    0.0132    0.1113 ^ clkbuf_test_delay_ring_clk_115261/Y (BUFx2_ASAP7_75t_R)
                      0.0052    0.0000    0.1114 ^ clkbuf_test_delay_ring_clk_215265/A (BUFx2_ASAP7_75t_R)
       1    0.7164    0.0055    0.0123    0.1237 ^ clkbuf_test_delay_ring_clk_215265/Y (BUFx2_ASAP7_75t_R)
                      0.0055    0.0001    0.1237 ^ clkbuf_test_delay_ring_clk_315266/A (BUFx2_ASAP7_75t_R)
       1    0.6083    0.0052    0.0122    0.1359 ^ clkbuf_test_delay_ring_clk_315266/Y (BUFx2_ASAP7_75t_R)
                      0.0052    0.0000    0.1360 ^ clkbuf_test_delay_ring_clk_415267/A (BUFx2_ASAP7_75t_R)
       1    0.6033    0.0051    0.0121    0.1481 ^ clkbuf_test_delay_ring_clk_415267/Y (BUFx2_ASAP7_75t_R)
                      0.0051    0.0000    0.1481 ^ clkbuf_test_delay_ring_clk_515268/A (BUFx2_ASAP7_75t_R)
       1    1.4632    0.0076    0.0135    0.1617 ^ clkbuf_test_delay_ring_clk_515268/Y (BUFx2_ASAP7_75t_R)
                      0.0076    0.0001    0.1617 ^ clkbuf_test_ring_clk15224/A (BUFx12_ASAP7_75t_SL)
       1   15.0751    0.0116    0.0148    0.1765 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
                      0.0319    0.0098    0.1863 ^ u_ring_mux.u_mux/B1 (AO22x2_ASAP7_75t_SL)
       1    3.2322    0.0158    0.0153    0.2016 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0159    0.0005    0.2021 ^ clkbuf_0__015463_/A (BUFx24_ASAP7_75t_SL)
      13   35.9802    0.0204    0.0191    0.2212 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
                      0.0249    0.0051    0.2263 ^ clkbuf_leaf_7__015463_/A (BUFx12_ASAP7_75t_SL)
      28   20.2746    0.0164    0.0204    0.2466 ^ clkbuf_leaf_7__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0173    0.0022    0.2488 ^ u_ring_node.reg_write_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.2568   clock uncertainty
                                0.0000    0.2568   clock reconvergence pessimism
                                0.0010    0.2579   library hold time
                                          0.2579   data required time
  -------------------------------------------------------------------------------------
                                          0.2579   data required time
                                         -0.2762   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0184   slack (MET)
