Worst paths
-----------

Each mode's worst setup path at SS and worst hold path at FF, as the slack check of the sign-off run in ``build/signoff/dunstable_ofdm_eco`` gives them, with the unit taken from the first part of each hierarchical name (top for ports and top-level cells).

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
     - ``u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_/D``
     - u_ifft_engine
     - +36.1
   * - setup
     - shift
     - SS
     - ``u_core_occ.u_select_sync.q$_SDFF_PP0_/QN``
     - ``u_core_occ.shift_previous$_SDFF_PP0_/D``
     - u_core_occ
     - +328.1
   * - setup
     - capture
     - SS
     - ``u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_/D``
     - u_ifft_engine
     - +36.1
   * - hold
     - func
     - FF
     - ``u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/SI``
     - u_ifft_engine
     - +11.8
   * - hold
     - shift
     - FF
     - ``u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/SI``
     - u_ifft_engine
     - +11.8
   * - hold
     - capture
     - FF
     - ``u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/SI``
     - u_ifft_engine
     - +11.8

Worst setup path (func at SS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func and capture modes share this worst slack, and the breakdown is that of func.

The breakdown comes from the project's own timer session on the routed layout with the SS parasitics and the func constraints (``make worst-paths``), not from sign-off, whose reports do not split cell from wire delay. The session gives +31.9 ps against sign-off's +36.1 ps (-4.2 ps). It reads the layout's own SPEF (``final_ss.spef``), while sign-off extracts the parasitics afresh. Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect is the slack of the same session with every derate set to 1.

.. list-table::
   :header-rows: 1

   * - stage
     - ps
   * - launch clock edge
     - 0.0
   * - launch clock source latency
     - 0.0
   * - launch clock network latency
     - +337.9
   * - data path cell delay (22 cells)
     - +773.1
   * - data path wire delay
     - +6.4
   * - SRAM access on the path
     - no SRAM on the path
   * - data arrival
     - +1117.6
   * - capture clock edge
     - +888.9
   * - capture clock source latency
     - 0.0
   * - capture clock network latency
     - +283.6
   * - clock skew (capture minus launch)
     - -54.3
   * - clock reconvergence pessimism removal
     - +31.3
   * - clock skew after pessimism removal
     - -23.0
   * - clock uncertainty
     - -26.7
   * - library setup time
     - -27.6
   * - data required
     - +1149.5
   * - slack
     - +31.9
   * - slack without derates
     - +78.9
   * - derate effect on the slack
     - -47.0
   * - sign-off slack
     - +36.1

Cell delay limits this path: its 22 cells take 773 ps and its wires 6 ps, and the capture clock arrives 23 ps before the launch clock once the reconvergence pessimism is removed. (The sentence is a template, filled in from the table and naming its largest share.)

Sign-off's report (``timing/func/SS/setup.rpt``):

::

  Startpoint: u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3764    0.0162    0.0054    0.0054 ^ core_clk (in)
       1    6.1113    0.0146    0.0238    0.0292 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
       2   26.0287    0.0772    0.0415    0.0707 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
       1    0.5828    0.0135    0.0466    0.1173 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    3.6501    0.0331    0.0277    0.1450 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       4   46.1516    0.0355    0.0332    0.1782 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       5   40.1146    0.0407    0.0566    0.2348 ^ clkbuf_2_2_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      19   43.1324    0.0525    0.0530    0.2878 ^ clkbuf_4_11__f_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
      59   36.4989    0.0446    0.0548    0.3427 ^ clkbuf_leaf_219_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0453    0.0034    0.3460 ^ u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       4    2.9285    0.0558    0.1126    0.4587 v u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       3    1.6739    0.0342    0.0201    0.4788 ^ _095642_/Y (NOR2x1_ASAP7_75t_SL)
       4    2.4523    0.0185    0.0277    0.5065 ^ _095652_/Y (OR2x2_ASAP7_75t_SL)
       2    1.0737    0.0135    0.0098    0.5163 v _095653_/Y (INVx1_ASAP7_75t_SL)
       4    2.7398    0.0303    0.0380    0.5543 v _095654_/Y (AO32x1_ASAP7_75t_SL)
      15   10.2308    0.0460    0.0425    0.5968 v _095663_/Y (AND2x2_ASAP7_75t_SL)
       1    0.9988    0.0204    0.0589    0.6556 v _096027_/Y (AO222x2_ASAP7_75t_L)
       2    2.1083    0.0268    0.0176    0.6732 ^ _096028_/Y (INVx1_ASAP7_75t_SL)
       1    1.0055    0.0137    0.0440    0.7172 v _096029_/Y (XNOR2x2_ASAP7_75t_L)
       3    2.8003    0.0241    0.0449    0.7621 ^ _114013_/Y (XOR2x2_ASAP7_75t_L)
       1    0.6591    0.0148    0.0573    0.8194 v _114014_/Y (XNOR2x2_ASAP7_75t_R)
       2    2.2060    0.0189    0.0355    0.8549 v _114023_/Y (MAJx2_ASAP7_75t_L)
       1    1.5943    0.0213    0.0328    0.8876 v _114105_/Y (XOR2x1_ASAP7_75t_L)
       2    2.0624    0.0244    0.0305    0.9181 v _114328_/Y (XNOR2x1_ASAP7_75t_L)
       4    2.4650    0.0365    0.0242    0.9423 ^ _114594_/Y (NOR2x1_ASAP7_75t_L)
       1    0.4775    0.0151    0.0282    0.9706 ^ _126289_/Y (AO221x1_ASAP7_75t_L)
       1    1.3027    0.0237    0.0317    1.0023 ^ _135762_/Y (AO32x1_ASAP7_75t_L)
       2    1.7724    0.0266    0.0181    1.0204 v _135764_/Y (OAI21x1_ASAP7_75t_L)
       2    2.0918    0.0285    0.0188    1.0392 ^ _135765_/Y (INVx1_ASAP7_75t_SL)
       2    2.3421    0.0288    0.0261    1.0653 ^ _135767_/Y (AO21x1_ASAP7_75t_SL)
       1    1.5540    0.0240    0.0301    1.0954 ^ _135770_/Y (AO21x1_ASAP7_75t_L)
       1    0.5987    0.0192    0.0250    1.1204 ^ _138529_/Y (XNOR2x1_ASAP7_75t_L)
                      0.0192    0.0000    1.1205 ^ u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.1205   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1    1.0928    0.0142    0.0039    0.8928 ^ core_clk (in)
       1    5.8128    0.0143    0.0209    0.9137 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
       2   25.2325    0.0754    0.0373    0.9510 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
       1    0.5245    0.0129    0.0404    0.9915 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    3.1024    0.0222    0.0231    1.0145 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       4   44.6415    0.0357    0.0274    1.0420 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       5   37.7671    0.0387    0.0500    1.0920 ^ clkbuf_2_2_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      23   49.5119    0.0469    0.0414    1.1334 ^ clkbuf_4_12__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      59   27.8741    0.0358    0.0435    1.1769 ^ clkbuf_leaf_245_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0365    0.0026    1.1795 ^ u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0267    1.1528   clock uncertainty
                                0.0317    1.1845   clock reconvergence pessimism
                               -0.0280    1.1565   library setup time
                                          1.1565   data required time
  -------------------------------------------------------------------------------------
                                          1.1565   data required time
                                         -1.1205   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0361   slack (MET)

The project's own session's report, with the wire delays on the input pins:

::

  Startpoint: u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3876    0.0163    0.0055    0.0055 ^ core_clk (in)
                      0.0163    0.0000    0.0055 ^ clkbuf_port_core_clk15592/A (BUFx12_ASAP7_75t_SL)
       1    5.6079    0.0142    0.0236    0.0290 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
                      0.0155    0.0022    0.0312 ^ wire15601/A (BUFx6f_ASAP7_75t_R)
       2   24.4699    0.0730    0.0398    0.0710 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
                      0.1022    0.0260    0.0970 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.6003    0.0133    0.0165    0.1135 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0133    0.0000    0.1136 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    3.7219    0.0333    0.0278    0.1413 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0334    0.0011    0.1425 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       4   45.7728    0.0374    0.0320    0.1745 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0675    0.0193    0.1938 ^ clkbuf_2_2_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       5   40.4640    0.0405    0.0334    0.2272 ^ clkbuf_2_2_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0498    0.0102    0.2374 ^ clkbuf_4_11__f_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      19   42.7956    0.0521    0.0424    0.2798 ^ clkbuf_4_11__f_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0590    0.0105    0.2903 ^ clkbuf_leaf_219_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      59   37.4119    0.0454    0.0443    0.3345 ^ clkbuf_leaf_219_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0461    0.0034    0.3379 ^ u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       4    3.0099    0.0567    0.1134    0.4513 v u_ifft_engine.u_butterfly.s1_w[2][1][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                      0.0567    0.0001    0.4514 v _095642_/B (NOR2x1_ASAP7_75t_SL)
       3    1.7086    0.0347    0.0203    0.4717 ^ _095642_/Y (NOR2x1_ASAP7_75t_SL)
                      0.0347    0.0002    0.4719 ^ _095652_/A (OR2x2_ASAP7_75t_SL)
       4    2.4916    0.0187    0.0277    0.4996 ^ _095652_/Y (OR2x2_ASAP7_75t_SL)
                      0.0187    0.0002    0.4998 ^ _095653_/A (INVx1_ASAP7_75t_SL)
       2    1.1080    0.0138    0.0098    0.5096 v _095653_/Y (INVx1_ASAP7_75t_SL)
                      0.0138    0.0000    0.5096 v _095654_/B1 (AO32x1_ASAP7_75t_SL)
       4    2.8138    0.0308    0.0384    0.5480 v _095654_/Y (AO32x1_ASAP7_75t_SL)
                      0.0308    0.0002    0.5482 v _095663_/A (AND2x2_ASAP7_75t_SL)
      15   10.5285    0.0471    0.0429    0.5912 v _095663_/Y (AND2x2_ASAP7_75t_SL)
                      0.0479    0.0036    0.5947 v _096027_/A2 (AO222x2_ASAP7_75t_L)
       1    1.0362    0.0206    0.0556    0.6503 v _096027_/Y (AO222x2_ASAP7_75t_L)
                      0.0206    0.0001    0.6504 v _096028_/A (INVx1_ASAP7_75t_SL)
       2    2.1205    0.0269    0.0176    0.6680 ^ _096028_/Y (INVx1_ASAP7_75t_SL)
                      0.0269    0.0001    0.6681 ^ _096029_/A (XNOR2x2_ASAP7_75t_L)
       1    1.0256    0.0138    0.0440    0.7121 v _096029_/Y (XNOR2x2_ASAP7_75t_L)
                      0.0138    0.0001    0.7122 v _114013_/A (XOR2x2_ASAP7_75t_L)
       3    2.8549    0.0244    0.0450    0.7572 ^ _114013_/Y (XOR2x2_ASAP7_75t_L)
                      0.0244    0.0003    0.7576 ^ _114014_/A (XNOR2x2_ASAP7_75t_R)
       1    0.6737    0.0148    0.0571    0.8146 v _114014_/Y (XNOR2x2_ASAP7_75t_R)
                      0.0148    0.0001    0.8147 v _114023_/A (MAJx2_ASAP7_75t_L)
       2    2.2294    0.0190    0.0355    0.8502 v _114023_/Y (MAJx2_ASAP7_75t_L)
                      0.0190    0.0002    0.8504 v _114105_/B (XOR2x1_ASAP7_75t_L)
       1    1.6091    0.0214    0.0326    0.8830 v _114105_/Y (XOR2x1_ASAP7_75t_L)
                      0.0214    0.0001    0.8831 v _114328_/A (XNOR2x1_ASAP7_75t_L)
       2    2.0810    0.0246    0.0305    0.9136 v _114328_/Y (XNOR2x1_ASAP7_75t_L)
                      0.0246    0.0002    0.9138 v _114594_/B (NOR2x1_ASAP7_75t_L)
       4    2.4875    0.0367    0.0242    0.9380 ^ _114594_/Y (NOR2x1_ASAP7_75t_L)
                      0.0367    0.0001    0.9381 ^ _126289_/C (AO221x1_ASAP7_75t_L)
       1    0.4966    0.0153    0.0283    0.9664 ^ _126289_/Y (AO221x1_ASAP7_75t_L)
                      0.0153    0.0000    0.9664 ^ _135762_/A2 (AO32x1_ASAP7_75t_L)
       1    1.3168    0.0239    0.0318    0.9983 ^ _135762_/Y (AO32x1_ASAP7_75t_L)
                      0.0239    0.0001    0.9984 ^ _135764_/B (OAI21x1_ASAP7_75t_L)
       2    1.7957    0.0268    0.0181    1.0165 v _135764_/Y (OAI21x1_ASAP7_75t_L)
                      0.0268    0.0001    1.0166 v _135765_/A (INVx1_ASAP7_75t_SL)
       2    2.1380    0.0289    0.0190    1.0356 ^ _135765_/Y (INVx1_ASAP7_75t_SL)
                      0.0289    0.0003    1.0359 ^ _135767_/A1 (AO21x1_ASAP7_75t_SL)
       2    2.4127    0.0295    0.0261    1.0620 ^ _135767_/Y (AO21x1_ASAP7_75t_SL)
                      0.0295    0.0002    1.0622 ^ _135770_/A2 (AO21x1_ASAP7_75t_L)
       1    1.5657    0.0242    0.0301    1.0923 ^ _135770_/Y (AO21x1_ASAP7_75t_L)
                      0.0242    0.0001    1.0924 ^ _138529_/B (XNOR2x1_ASAP7_75t_L)
       1    0.6580    0.0197    0.0251    1.1175 ^ _138529_/Y (XNOR2x1_ASAP7_75t_L)
                      0.0197    0.0000    1.1176 ^ u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          1.1176   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1    1.1039    0.0143    0.0039    0.8928 ^ core_clk (in)
                      0.0143    0.0000    0.8928 ^ clkbuf_port_core_clk15592/A (BUFx12_ASAP7_75t_SL)
       1    5.3093    0.0139    0.0207    0.9136 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
                      0.0150    0.0018    0.9154 ^ wire15601/A (BUFx6f_ASAP7_75t_R)
       2   23.6736    0.0705    0.0355    0.9509 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
                      0.0975    0.0222    0.9731 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.5420    0.0126    0.0146    0.9877 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0126    0.0000    0.9878 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    3.1742    0.0225    0.0232    1.0109 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0226    0.0008    1.0118 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       4   44.2627    0.0370    0.0266    1.0384 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0650    0.0167    1.0552 ^ clkbuf_2_2_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       5   38.1166    0.0386    0.0297    1.0848 ^ clkbuf_2_2_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0477    0.0090    1.0938 ^ clkbuf_4_12__f_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
      23   50.3399    0.0474    0.0321    1.1259 ^ clkbuf_4_12__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0520    0.0074    1.1333 ^ clkbuf_leaf_245_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      59   29.1067    0.0370    0.0365    1.1698 ^ clkbuf_leaf_245_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0377    0.0027    1.1725 ^ u_ifft_engine.u_butterfly.s2_high_re[2][16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0267    1.1458   clock uncertainty
                                0.0313    1.1771   clock reconvergence pessimism
                               -0.0276    1.1495   library setup time
                                          1.1495   data required time
  -------------------------------------------------------------------------------------
                                          1.1495   data required time
                                         -1.1176   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0319   slack (MET)

Worst hold path (func at FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func, shift and capture modes share this worst slack, and the breakdown is that of func.

The breakdown comes from the project's own timer session on the routed layout with the FF parasitics and the func constraints (``make worst-paths``), not from sign-off, whose reports do not split cell from wire delay. The session gives +12.0 ps against sign-off's +11.8 ps (+0.2 ps). It reads the layout's own SPEF (``final_ff.spef``), while sign-off extracts the parasitics afresh. Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect is the slack of the same session with every derate set to 1.

.. list-table::
   :header-rows: 1

   * - stage
     - ps
   * - launch clock edge
     - 0.0
   * - launch clock source latency
     - 0.0
   * - launch clock network latency
     - +181.4
   * - data path cell delay (1 cell)
     - +30.1
   * - data path wire delay
     - +0.1
   * - SRAM access on the path
     - no SRAM on the path
   * - data arrival
     - +211.7
   * - capture clock edge
     - 0.0
   * - capture clock source latency
     - 0.0
   * - capture clock network latency
     - +207.6
   * - clock skew (capture minus launch)
     - +26.2
   * - clock reconvergence pessimism removal
     - -22.5
   * - clock skew after pessimism removal
     - +3.7
   * - clock uncertainty
     - +8.0
   * - library hold time
     - +6.5
   * - data required
     - +199.7
   * - slack
     - +12.0
   * - slack without derates
     - +17.0
   * - derate effect on the slack
     - -5.0
   * - sign-off slack
     - +11.8

The clock uncertainty limits this path: the launch register drives the endpoint directly in 30 ps, against a capture clock 4 ps after the launch clock once the reconvergence pessimism is removed, a library hold time of 6 ps and an uncertainty of 8 ps. (The sentence is a template, filled in from the table and naming its largest share.)

Sign-off's report (``timing/func/FF/hold.rpt``):

::

  Startpoint: u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3542    0.0073    0.0022    0.0022 ^ core_clk (in)
       1    6.0459    0.0091    0.0128    0.0150 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
       2   25.6440    0.0303    0.0168    0.0318 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
       1    0.6384    0.0075    0.0332    0.0650 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    3.6048    0.0132    0.0137    0.0788 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       4   45.8868    0.0186    0.0171    0.0959 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       1    6.6846    0.0152    0.0337    0.1296 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/Y (BUFx4_ASAP7_75t_SL)
      24   50.9373    0.0325    0.0238    0.1534 ^ clkbuf_4_13__f_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
      52   31.7729    0.0231    0.0290    0.1824 ^ clkbuf_leaf_270_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0250    0.0033    0.1857 ^ u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       4    2.7458    0.0196    0.0299    0.2156 v u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                      0.0196    0.0001    0.2157 v u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                          0.2157   data arrival time

                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.6221    0.0081    0.0029    0.0029 ^ core_clk (in)
       1    6.3253    0.0092    0.0144    0.0173 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
       2   26.4955    0.0311    0.0189    0.0361 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
       1    0.7049    0.0079    0.0383    0.0745 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    4.1434    0.0188    0.0165    0.0910 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       4   47.3817    0.0190    0.0201    0.1111 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       1    6.9526    0.0156    0.0379    0.1490 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/Y (BUFx4_ASAP7_75t_SL)
      24   55.9370    0.0353    0.0272    0.1762 ^ clkbuf_4_13__f_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
      53   36.9653    0.0260    0.0320    0.2083 ^ clkbuf_leaf_264_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0279    0.0039    0.2122 ^ u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.2202   clock uncertainty
                               -0.0228    0.1974   clock reconvergence pessimism
                                0.0066    0.2040   library hold time
                                          0.2040   data required time
  -------------------------------------------------------------------------------------
                                          0.2040   data required time
                                         -0.2157   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0118   slack (MET)

The project's own session's report, with the wire delays on the input pins:

::

  Startpoint: u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3653    0.0073    0.0022    0.0022 ^ core_clk (in)
                      0.0074    0.0000    0.0022 ^ clkbuf_port_core_clk15592/A (BUFx12_ASAP7_75t_SL)
       1    5.5424    0.0090    0.0127    0.0149 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
                      0.0105    0.0019    0.0168 ^ wire15601/A (BUFx6f_ASAP7_75t_R)
       2   24.0851    0.0293    0.0149    0.0318 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
                      0.0737    0.0215    0.0532 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.6558    0.0073    0.0085    0.0617 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0073    0.0000    0.0617 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    3.6766    0.0133    0.0138    0.0755 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0136    0.0010    0.0765 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       4   45.5079    0.0213    0.0159    0.0924 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0470    0.0124    0.1048 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/A (BUFx4_ASAP7_75t_SL)
       1    6.8465    0.0156    0.0208    0.1257 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/Y (BUFx4_ASAP7_75t_SL)
                      0.0180    0.0030    0.1287 ^ clkbuf_4_13__f_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      24   50.6029    0.0323    0.0205    0.1492 ^ clkbuf_4_13__f_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0391    0.0072    0.1564 ^ clkbuf_leaf_270_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      52   32.1291    0.0232    0.0217    0.1781 ^ clkbuf_leaf_270_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0251    0.0033    0.1814 ^ u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       4    2.8377    0.0200    0.0301    0.2116 v u_ifft_engine.u_butterfly.s1_w[0][2][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                      0.0200    0.0001    0.2117 v u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                          0.2117   data arrival time

                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.6333    0.0082    0.0029    0.0029 ^ core_clk (in)
                      0.0082    0.0000    0.0029 ^ clkbuf_port_core_clk15592/A (BUFx12_ASAP7_75t_SL)
       1    5.8218    0.0091    0.0143    0.0172 ^ clkbuf_port_core_clk15592/Y (BUFx12_ASAP7_75t_SL)
                      0.0109    0.0023    0.0194 ^ wire15601/A (BUFx6f_ASAP7_75t_R)
       2   24.9366    0.0301    0.0166    0.0361 ^ wire15601/Y (BUFx6f_ASAP7_75t_R)
                      0.0779    0.0252    0.0612 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.7224    0.0077    0.0096    0.0708 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0077    0.0001    0.0709 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    4.2152    0.0188    0.0165    0.0874 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0191    0.0013    0.0887 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       4   47.0028    0.0215    0.0186    0.1074 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0485    0.0141    0.1215 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/A (BUFx4_ASAP7_75t_SL)
       1    7.1145    0.0161    0.0232    0.1447 ^ clkbuf_2_3_0_u_core_occ_u_mux_clk_out/Y (BUFx4_ASAP7_75t_SL)
                      0.0187    0.0036    0.1483 ^ clkbuf_4_13__f_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      24   55.6026    0.0351    0.0234    0.1717 ^ clkbuf_4_13__f_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0401    0.0072    0.1789 ^ clkbuf_leaf_264_u_core_occ_u_mux_clk_out/A (BUFx12_ASAP7_75t_SL)
      53   37.7364    0.0263    0.0248    0.2037 ^ clkbuf_leaf_264_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0283    0.0039    0.2076 ^ u_ifft_engine.u_butterfly.s1_w[0][3][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.0080    0.2156   clock uncertainty
                               -0.0225    0.1931   clock reconvergence pessimism
                                0.0065    0.1997   library hold time
                                          0.1997   data required time
  -------------------------------------------------------------------------------------
                                          0.1997   data required time
                                         -0.2117   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0120   slack (MET)
