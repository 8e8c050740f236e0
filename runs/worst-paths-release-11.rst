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
     - ``desc_tvalid``
     - ``u_desc_skid.skid_data[13]$_DFFE_PP_/D``
     - top to u_desc_skid
     - +43.9
   * - setup
     - shift
     - SS
     - ``u_core_occ.burst[0]$_SDFF_PP0_/QN``
     - ``u_core_occ.u_gate.u_icg/ENA``
     - u_core_occ
     - +233.2
   * - setup
     - capture
     - SS
     - ``desc_tvalid``
     - ``u_desc_skid.skid_data[13]$_DFFE_PP_/D``
     - top to u_desc_skid
     - +43.9
   * - hold
     - func
     - FF
     - ``u_re_skid.skid_data[41]$_DFFE_PP_/QN``
     - ``u_desc_skid.skid_data[86]$_DFFE_PP_/SI``
     - u_re_skid to u_desc_skid
     - +21.4
   * - hold
     - shift
     - FF
     - ``desc_tdata[35]``
     - ``u_desc_skid.skid_data[35]$_DFFE_PP_/D``
     - top to u_desc_skid
     - +20.5
   * - hold
     - capture
     - FF
     - ``ring_in_data[3]``
     - ``u_ring_node.reg_write_data[3]$_DFF_P_/D``
     - top to u_ring_node
     - +17.9

Worst setup path (func at SS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func and capture modes share this worst slack, and the breakdown is that of func.

The breakdown comes from the project's own timer session on the routed layout with the SS parasitics and the func constraints (``make worst-paths``), not from sign-off, whose reports do not split cell from wire delay. The session gives +40.5 ps against sign-off's +43.9 ps (-3.4 ps). It reads the layout's own SPEF (``final_ss.spef``), while sign-off extracts the parasitics afresh. Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect is the slack of the same session with every derate set to 1.

.. list-table::
   :header-rows: 1

   * - stage
     - ps
   * - launch clock edge
     - 0.0
   * - launch clock source latency
     - 0.0
   * - launch clock network latency
     - +687.0
   * - data path cell delay (13 cells)
     - +417.4
   * - data path wire delay
     - +19.2
   * - SRAM access on the path
     - no SRAM on the path
   * - data arrival
     - +1123.4
   * - capture clock edge
     - +888.9
   * - capture clock source latency
     - 0.0
   * - capture clock network latency
     - +315.8
   * - clock skew (capture minus launch)
     - -371.2
   * - clock reconvergence pessimism removal
     - 0.0
   * - clock skew after pessimism removal
     - -371.2
   * - clock uncertainty
     - -26.7
   * - library setup time
     - -14.2
   * - data required
     - +1163.9
   * - slack
     - +40.5
   * - slack without derates
     - +95.4
   * - derate effect on the slack
     - -54.9
   * - sign-off slack
     - +43.9

Cell delay limits this path: its 13 cells take 417 ps and its wires 19 ps, and the capture clock arrives 371 ps before the launch clock once the reconvergence pessimism is removed. (The sentence is a template, filled in from the table and naming its largest share.)

Sign-off's report (``timing/func/SS/setup.rpt``):

::

  Startpoint: desc_tvalid (input port clocked by core_clk)
  Endpoint: u_desc_skid.skid_data[13]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3906    0.0163    0.0055    0.0055 ^ core_clk (in)
       1    9.2025    0.0176    0.0246    0.0300 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
       1   10.9234    0.0196    0.0317    0.0617 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
       1   11.1899    0.0201    0.0348    0.0965 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
       2    2.9389    0.0163    0.0353    0.1318 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
       1    0.6094    0.0105    0.0139    0.1457 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    2.8199    0.0261    0.0254    0.1711 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       2   23.0491    0.0217    0.0291    0.2002 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       2   19.5652    0.0224    0.0378    0.2380 ^ clkbuf_1_0_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
       6   48.9092    0.0449    0.0305    0.2685 ^ clkbuf_2_0_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      11   28.7341    0.0318    0.0548    0.3233 ^ clkbuf_4_0__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      59   36.4848    0.0437    0.0442    0.3676 ^ clkbuf_leaf_5_u_core_occ_u_mux_clk_out/Y (BUFx12_ASAP7_75t_SL)
                      0.0451    0.0045    0.3721 ^ u_precoder.u_phase_multiplier.phase_q[4][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                0.3200    0.6921 v input external delay
       1    0.7355    0.0114    0.0026    0.6947 v desc_tvalid (in)
       1    0.6708    0.0087    0.0180    0.7127 v input11193/Y (BUFx2_ASAP7_75t_SL)
       1    1.8004    0.0144    0.0205    0.7332 v _091408_/Y (AND2x2_ASAP7_75t_SL)
       1    0.6265    0.0109    0.0301    0.7633 v hold17629/Y (BUFx2_ASAP7_75t_R)
       1    0.5678    0.0106    0.0282    0.7916 v hold20479/Y (BUFx2_ASAP7_75t_R)
       1    0.6115    0.0108    0.0283    0.8198 v hold21468/Y (BUFx2_ASAP7_75t_R)
       4    2.3736    0.0197    0.0342    0.8541 v hold17630/Y (BUFx2_ASAP7_75t_R)
       3    2.5466    0.0182    0.0264    0.8805 v _131894_/Y (AND2x2_ASAP7_75t_SL)
      64   40.6060    0.0612    0.0395    0.9200 v rebuffer7740/Y (BUFx6f_ASAP7_75t_SL)
      47   25.5077    0.0730    0.0643    0.9843 v rebuffer7742/Y (BUFx3_ASAP7_75t_SL)
       1    1.0063    0.0222    0.0762    1.0605 v _137411_/Y (AO32x1_ASAP7_75t_R)
       1    0.6379    0.0110    0.0328    1.0933 v hold20584/Y (BUFx2_ASAP7_75t_R)
       1    1.2025    0.0136    0.0304    1.1237 v hold22441/Y (BUFx2_ASAP7_75t_R)
                      0.0136    0.0002    1.1239 v u_desc_skid.skid_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                          1.1239   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1    1.1070    0.0143    0.0039    0.8928 ^ core_clk (in)
       1    8.9189    0.0173    0.0217    0.9145 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
       1   10.6398    0.0195    0.0283    0.9428 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
       1   11.0590    0.0200    0.0312    0.9740 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
       2    2.1427    0.0146    0.0308    1.0048 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
       1    0.5511    0.0098    0.0121    1.0169 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
       1    2.2722    0.0180    0.0209    1.0377 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       2   21.8623    0.0207    0.0244    1.0621 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
       2   18.7793    0.0216    0.0330    1.0951 ^ clkbuf_1_0_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
       6   45.3490    0.0427    0.0267    1.1219 ^ clkbuf_2_0_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      24   35.8653    0.0367    0.0417    1.1636 ^ clkbuf_4_1__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
      47   22.0624    0.0378    0.0436    1.2072 ^ clkbuf_leaf_10_u_core_occ_u_mux_clk_out/Y (BUFx8_ASAP7_75t_SL)
                      0.0381    0.0018    1.2090 ^ u_desc_skid.skid_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0267    1.1823   clock uncertainty
                                0.0000    1.1823   clock reconvergence pessimism
                               -0.0146    1.1677   library setup time
                                          1.1677   data required time
  -------------------------------------------------------------------------------------
                                          1.1677   data required time
                                         -1.1239   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0439   slack (MET)

The project's own session's report, with the wire delays on the input pins:

::

  Startpoint: desc_tvalid (input port clocked by core_clk)
  Endpoint: u_desc_skid.skid_data[13]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.4121    0.0165    0.0056    0.0056 ^ core_clk (in)
                      0.0165    0.0000    0.0056 ^ clkbuf_port_core_clk15206/A (BUFx12_ASAP7_75t_SL)
       1    8.7897    0.0175    0.0246    0.0301 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
                      0.0214    0.0045    0.0346 ^ clkbuf_root_core_clk_115207/A (BUFx12_ASAP7_75t_SL)
       1   10.4911    0.0195    0.0264    0.0610 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
                      0.0241    0.0052    0.0662 ^ clkbuf_root_core_clk_215208/A (BUFx12_ASAP7_75t_SL)
       1   10.6658    0.0198    0.0270    0.0932 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
                      0.0245    0.0053    0.0984 ^ clkbuf_root_core_clk_315209/A (BUFx4_ASAP7_75t_SL)
       2    2.9810    0.0163    0.0283    0.1268 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
                      0.0163    0.0003    0.1270 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.6554    0.0109    0.0138    0.1408 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0109    0.0001    0.1409 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    2.8675    0.0266    0.0256    0.1665 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0266    0.0005    0.1670 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       2   23.0833    0.0224    0.0285    0.1954 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0269    0.0049    0.2003 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       3   33.1239    0.0332    0.0250    0.2253 ^ clkbuf_1_1_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0552    0.0152    0.2405 ^ clkbuf_2_4_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       4   29.0474    0.0313    0.0309    0.2715 ^ clkbuf_2_4_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0361    0.0066    0.2781 ^ clkbuf_4_12__f_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
      19   47.9857    0.0450    0.0336    0.3117 ^ clkbuf_4_12__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0496    0.0080    0.3196 ^ clkbuf_leaf_215_u_core_occ_u_mux_clk_out/A (BUFx8_ASAP7_75t_SL)
      46   28.6528    0.0471    0.0453    0.3649 ^ clkbuf_leaf_215_u_core_occ_u_mux_clk_out/Y (BUFx8_ASAP7_75t_SL)
                      0.0474    0.0020    0.3670 ^ u_ifft_engine.read_load[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.3200    0.6870 v input external delay
       1    0.7726    0.0115    0.0027    0.6897 v desc_tvalid (in)
                      0.0115    0.0000    0.6897 v input11193/A (BUFx2_ASAP7_75t_SL)
       1    0.7154    0.0089    0.0182    0.7079 v input11193/Y (BUFx2_ASAP7_75t_SL)
                      0.0089    0.0001    0.7079 v _091408_/B (AND2x2_ASAP7_75t_SL)
       1    1.8638    0.0146    0.0206    0.7285 v _091408_/Y (AND2x2_ASAP7_75t_SL)
                      0.0147    0.0004    0.7289 v hold17629/A (BUFx2_ASAP7_75t_R)
       1    0.6555    0.0110    0.0299    0.7588 v hold17629/Y (BUFx2_ASAP7_75t_R)
                      0.0110    0.0001    0.7589 v hold20479/A (BUFx2_ASAP7_75t_R)
       1    0.5866    0.0107    0.0283    0.7872 v hold20479/Y (BUFx2_ASAP7_75t_R)
                      0.0107    0.0000    0.7872 v hold21468/A (BUFx2_ASAP7_75t_R)
       1    0.6291    0.0109    0.0283    0.8155 v hold21468/Y (BUFx2_ASAP7_75t_R)
                      0.0109    0.0001    0.8156 v hold17630/A (BUFx2_ASAP7_75t_R)
       4    2.4048    0.0198    0.0343    0.8499 v hold17630/Y (BUFx2_ASAP7_75t_R)
                      0.0198    0.0001    0.8500 v _131894_/A (AND2x2_ASAP7_75t_SL)
       3    2.5747    0.0184    0.0264    0.8765 v _131894_/Y (AND2x2_ASAP7_75t_SL)
                      0.0184    0.0002    0.8766 v rebuffer7740/A (BUFx6f_ASAP7_75t_SL)
      64   41.6901    0.0627    0.0400    0.9166 v rebuffer7740/Y (BUFx6f_ASAP7_75t_SL)
                      0.0658    0.0079    0.9245 v rebuffer7742/A (BUFx3_ASAP7_75t_SL)
      47   26.3400    0.0752    0.0576    0.9821 v rebuffer7742/Y (BUFx3_ASAP7_75t_SL)
                      0.0772    0.0072    0.9893 v _137411_/B2 (AO32x1_ASAP7_75t_R)
       1    1.0600    0.0227    0.0702    1.0595 v _137411_/Y (AO32x1_ASAP7_75t_R)
                      0.0227    0.0001    1.0596 v hold20584/A (BUFx2_ASAP7_75t_R)
       1    0.6638    0.0111    0.0330    1.0926 v hold20584/Y (BUFx2_ASAP7_75t_R)
                      0.0111    0.0001    1.0926 v hold22441/A (BUFx2_ASAP7_75t_R)
       1    1.2542    0.0139    0.0306    1.1232 v hold22441/Y (BUFx2_ASAP7_75t_R)
                      0.0139    0.0002    1.1234 v u_desc_skid.skid_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                          1.1234   data arrival time

                                0.8889    0.8889   clock core_clk (rise edge)
                                0.0000    0.8889   clock source latency
       1    1.1285    0.0144    0.0040    0.8929 ^ core_clk (in)
                      0.0144    0.0000    0.8929 ^ clkbuf_port_core_clk15206/A (BUFx12_ASAP7_75t_SL)
       1    8.5061    0.0172    0.0217    0.9146 ^ clkbuf_port_core_clk15206/Y (BUFx12_ASAP7_75t_SL)
                      0.0208    0.0038    0.9185 ^ clkbuf_root_core_clk_115207/A (BUFx12_ASAP7_75t_SL)
       1   10.2074    0.0192    0.0237    0.9421 ^ clkbuf_root_core_clk_115207/Y (BUFx12_ASAP7_75t_SL)
                      0.0234    0.0045    0.9466 ^ clkbuf_root_core_clk_215208/A (BUFx12_ASAP7_75t_SL)
       1   10.5349    0.0197    0.0243    0.9709 ^ clkbuf_root_core_clk_215208/Y (BUFx12_ASAP7_75t_SL)
                      0.0242    0.0047    0.9755 ^ clkbuf_root_core_clk_315209/A (BUFx4_ASAP7_75t_SL)
       2    2.1848    0.0145    0.0246    1.0002 ^ clkbuf_root_core_clk_315209/Y (BUFx4_ASAP7_75t_SL)
                      0.0145    0.0002    1.0003 ^ u_core_occ.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
       1    0.5971    0.0102    0.0121    1.0124 ^ u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
                      0.0102    0.0000    1.0125 ^ u_core_occ.u_mux.u_mux/A1 (AO22x2_ASAP7_75t_SL)
       1    2.3198    0.0181    0.0210    1.0335 ^ u_core_occ.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0181    0.0004    1.0338 ^ clkbuf_0_u_core_occ_u_mux_clk_out/A (BUFx24_ASAP7_75t_SL)
       2   21.8965    0.0214    0.0239    1.0577 ^ clkbuf_0_u_core_occ_u_mux_clk_out/Y (BUFx24_ASAP7_75t_SL)
                      0.0383    0.0098    1.0675 ^ clkbuf_1_0_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       2   18.1481    0.0215    0.0234    1.0909 ^ clkbuf_1_0_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0229    0.0025    1.0934 ^ clkbuf_2_0_0_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
       6   43.7487    0.0420    0.0247    1.1180 ^ clkbuf_2_0_0_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0542    0.0110    1.1290 ^ clkbuf_4_1__f_u_core_occ_u_mux_clk_out/A (BUFx16f_ASAP7_75t_SL)
      24   35.7288    0.0364    0.0299    1.1589 ^ clkbuf_4_1__f_u_core_occ_u_mux_clk_out/Y (BUFx16f_ASAP7_75t_SL)
                      0.0410    0.0064    1.1654 ^ clkbuf_leaf_10_u_core_occ_u_mux_clk_out/A (BUFx8_ASAP7_75t_SL)
      47   23.2902    0.0390    0.0376    1.2029 ^ clkbuf_leaf_10_u_core_occ_u_mux_clk_out/Y (BUFx8_ASAP7_75t_SL)
                      0.0393    0.0018    1.2047 ^ u_desc_skid.skid_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0267    1.1781   clock uncertainty
                                0.0000    1.1781   clock reconvergence pessimism
                               -0.0142    1.1639   library setup time
                                          1.1639   data required time
  -------------------------------------------------------------------------------------
                                          1.1639   data required time
                                         -1.1234   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0405   slack (MET)

Worst hold path (capture at FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown comes from the project's own timer session on the routed layout with the FF parasitics and the capture constraints (``make worst-paths``), not from sign-off, whose reports do not split cell from wire delay. The session gives +20.5 ps against sign-off's +17.9 ps (+2.6 ps). It reads the layout's own SPEF (``final_ff.spef``), while sign-off extracts the parasitics afresh. Derates are those of the constraints (5% on cells and nets, 10% on the SRAMs), and their effect is the slack of the same session with every derate set to 1.

.. list-table::
   :header-rows: 1

   * - stage
     - ps
   * - launch clock edge
     - 0.0
   * - launch clock source latency
     - 0.0
   * - launch clock network latency
     - +219.7
   * - data path cell delay (3 cells)
     - +49.3
   * - data path wire delay
     - +12.5
   * - SRAM access on the path
     - no SRAM on the path
   * - data arrival
     - +281.6
   * - capture clock edge
     - 0.0
   * - capture clock source latency
     - 0.0
   * - capture clock network latency
     - +252.5
   * - clock skew (capture minus launch)
     - +32.8
   * - clock reconvergence pessimism removal
     - 0.0
   * - clock skew after pessimism removal
     - +32.8
   * - clock uncertainty
     - +8.0
   * - library hold time
     - +0.6
   * - data required
     - +261.1
   * - slack
     - +20.5
   * - slack without derates
     - +47.3
   * - derate effect on the slack
     - -26.8
   * - sign-off slack
     - +17.9

Clock skew limits this path: its 3 cells and their wires take in 62 ps, against a capture clock 33 ps after the launch clock once the reconvergence pessimism is removed, a library hold time of 1 ps and an uncertainty of 8 ps. (The sentence is a template, filled in from the table and naming its largest share.)

Sign-off's report (``timing/capture/FF/hold.rpt``):

::

  Startpoint: ring_in_data[3] (input port clocked by test_clk)
  Endpoint: u_ring_node.reg_write_data[3]$_DFF_P_
            (rising edge-triggered flip-flop clocked by test_clk)
  Path Group: test_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.3993    0.0074    0.0022    0.0022 ^ test_clk (in)
       2    9.4194    0.0102    0.0132    0.0154 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
       1   11.2885    0.0106    0.0188    0.0342 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
       2   11.8376    0.0113    0.0213    0.0554 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
       1   10.4316    0.0110    0.0205    0.0759 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
       3    3.0595    0.0086    0.0193    0.0952 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
       1    0.4669    0.0048    0.0120    0.1072 ^ clkbuf_test_delay_ring_clk_115257/Y (BUFx2_ASAP7_75t_R)
       1    0.5965    0.0051    0.0109    0.1181 ^ clkbuf_test_delay_ring_clk_215261/Y (BUFx2_ASAP7_75t_R)
       1    0.4668    0.0048    0.0108    0.1289 ^ clkbuf_test_delay_ring_clk_315262/Y (BUFx2_ASAP7_75t_R)
       1    0.4949    0.0049    0.0107    0.1396 ^ clkbuf_test_delay_ring_clk_415263/Y (BUFx2_ASAP7_75t_R)
       1    1.1902    0.0068    0.0118    0.1514 ^ clkbuf_test_delay_ring_clk_515264/Y (BUFx2_ASAP7_75t_R)
       1   16.7483    0.0113    0.0132    0.1646 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
       1    2.6183    0.0105    0.0242    0.1889 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
      13   31.2588    0.0183    0.0164    0.2052 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
      28   15.7165    0.0138    0.0205    0.2257 ^ clkbuf_leaf_2__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0139    0.0008    0.2265 ^ u_config_regs.staged[124]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0000    0.2265 v input external delay
       1    1.2130    0.0064    0.0019    0.2284 v ring_in_data[3] (in)
       2   11.6246    0.0366    0.0209    0.2493 v input11271/Y (BUFx2_ASAP7_75t_R)
       3    4.8573    0.0187    0.0344    0.2836 v _121203_/Y (AND2x2_ASAP7_75t_R)
                      0.0205    0.0029    0.2866 v u_ring_node.reg_write_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          0.2866   data arrival time

                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.6673    0.0083    0.0030    0.0030 ^ test_clk (in)
       2    9.8109    0.0103    0.0148    0.0177 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
       1   11.5565    0.0107    0.0210    0.0388 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
       2   12.2291    0.0114    0.0238    0.0625 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
       1   10.6996    0.0111    0.0229    0.0854 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
       3    3.7238    0.0089    0.0217    0.1071 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
       1    0.5953    0.0051    0.0137    0.1208 ^ clkbuf_test_delay_ring_clk_115257/Y (BUFx2_ASAP7_75t_R)
       1    0.7249    0.0055    0.0123    0.1331 ^ clkbuf_test_delay_ring_clk_215261/Y (BUFx2_ASAP7_75t_R)
       1    0.5952    0.0051    0.0123    0.1454 ^ clkbuf_test_delay_ring_clk_315262/Y (BUFx2_ASAP7_75t_R)
       1    0.6232    0.0052    0.0122    0.1576 ^ clkbuf_test_delay_ring_clk_415263/Y (BUFx2_ASAP7_75t_R)
       1    1.4582    0.0076    0.0136    0.1712 ^ clkbuf_test_delay_ring_clk_515264/Y (BUFx2_ASAP7_75t_R)
       1   16.8691    0.0113    0.0148    0.1860 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
       1    3.1569    0.0147    0.0279    0.2139 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
      13   35.3942    0.0201    0.0192    0.2331 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
      28   19.4038    0.0160    0.0255    0.2586 ^ clkbuf_leaf_7__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0165    0.0016    0.2602 ^ u_ring_node.reg_write_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.2682   clock uncertainty
                                0.0000    0.2682   clock reconvergence pessimism
                                0.0005    0.2687   library hold time
                                          0.2687   data required time
  -------------------------------------------------------------------------------------
                                          0.2687   data required time
                                         -0.2866   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0179   slack (MET)

The project's own session's report, with the wire delays on the input pins:

::

  Startpoint: ring_in_data[3] (input port clocked by test_clk)
  Endpoint: u_ring_node.reg_write_data[3]$_DFF_P_
            (rising edge-triggered flip-flop clocked by test_clk)
  Path Group: test_clk
  Path Type: min

  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.4086    0.0075    0.0023    0.0023 ^ test_clk (in)
                      0.0075    0.0000    0.0023 ^ clkbuf_port_test_clk15219/A (BUFx12_ASAP7_75t_SL)
       2    8.7681    0.0102    0.0132    0.0155 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
                      0.0146    0.0033    0.0188 ^ clkbuf_root_test_clk_115225/A (BUFx12_ASAP7_75t_SL)
       1   10.8927    0.0115    0.0146    0.0334 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
                      0.0175    0.0041    0.0375 ^ clkbuf_root_test_clk_215226/A (BUFx12_ASAP7_75t_SL)
       2   10.7283    0.0114    0.0152    0.0528 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
                      0.0167    0.0039    0.0566 ^ clkbuf_root_test_clk_315227/A (BUFx12_ASAP7_75t_SL)
       1   10.1087    0.0112    0.0149    0.0716 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
                      0.0165    0.0038    0.0754 ^ clkbuf_root_test_clk_415228/A (BUFx12_ASAP7_75t_SL)
       3    3.0986    0.0085    0.0139    0.0893 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
                      0.0085    0.0003    0.0896 ^ clkbuf_test_delay_ring_clk_115257/A (BUFx2_ASAP7_75t_R)
       1    0.4757    0.0048    0.0117    0.1013 ^ clkbuf_test_delay_ring_clk_115257/Y (BUFx2_ASAP7_75t_R)
                      0.0048    0.0000    0.1013 ^ clkbuf_test_delay_ring_clk_215261/A (BUFx2_ASAP7_75t_R)
       1    0.6156    0.0052    0.0109    0.1122 ^ clkbuf_test_delay_ring_clk_215261/Y (BUFx2_ASAP7_75t_R)
                      0.0052    0.0001    0.1123 ^ clkbuf_test_delay_ring_clk_315262/A (BUFx2_ASAP7_75t_R)
       1    0.4784    0.0048    0.0108    0.1230 ^ clkbuf_test_delay_ring_clk_315262/Y (BUFx2_ASAP7_75t_R)
                      0.0048    0.0000    0.1231 ^ clkbuf_test_delay_ring_clk_415263/A (BUFx2_ASAP7_75t_R)
       1    0.4995    0.0049    0.0107    0.1338 ^ clkbuf_test_delay_ring_clk_415263/Y (BUFx2_ASAP7_75t_R)
                      0.0049    0.0000    0.1338 ^ clkbuf_test_delay_ring_clk_515264/A (BUFx2_ASAP7_75t_R)
       1    1.1941    0.0068    0.0118    0.1456 ^ clkbuf_test_delay_ring_clk_515264/Y (BUFx2_ASAP7_75t_R)
                      0.0068    0.0000    0.1456 ^ clkbuf_test_ring_clk15224/A (BUFx12_ASAP7_75t_SL)
       1   16.4197    0.0122    0.0133    0.1589 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
                      0.0346    0.0097    0.1686 ^ u_ring_mux.u_mux/B1 (AO22x2_ASAP7_75t_SL)
       1    2.7047    0.0107    0.0132    0.1818 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0107    0.0003    0.1821 ^ clkbuf_0__015463_/A (BUFx24_ASAP7_75t_SL)
      13   31.6640    0.0185    0.0161    0.1983 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
                      0.0211    0.0033    0.2015 ^ clkbuf_leaf_2__015463_/A (BUFx12_ASAP7_75t_SL)
      28   16.8427    0.0143    0.0175    0.2190 ^ clkbuf_leaf_2__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0145    0.0007    0.2197 ^ u_config_regs.staged[155]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0000    0.2197 v input external delay
       1    1.2787    0.0065    0.0020    0.2217 v ring_in_data[3] (in)
                      0.0065    0.0000    0.2217 v input11271/A (BUFx2_ASAP7_75t_R)
       2   12.2905    0.0382    0.0222    0.2439 v input11271/Y (BUFx2_ASAP7_75t_R)
                      0.0442    0.0075    0.2514 v _121203_/B (AND2x2_ASAP7_75t_R)
       3    5.2738    0.0195    0.0271    0.2786 v _121203_/Y (AND2x2_ASAP7_75t_R)
                      0.0213    0.0030    0.2816 v u_ring_node.reg_write_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                          0.2816   data arrival time

                                0.0000    0.0000   clock test_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    1.6766    0.0083    0.0030    0.0030 ^ test_clk (in)
                      0.0083    0.0000    0.0030 ^ clkbuf_port_test_clk15219/A (BUFx12_ASAP7_75t_SL)
       2    9.1596    0.0104    0.0148    0.0178 ^ clkbuf_port_test_clk15219/Y (BUFx12_ASAP7_75t_SL)
                      0.0152    0.0039    0.0216 ^ clkbuf_root_test_clk_115225/A (BUFx12_ASAP7_75t_SL)
       1   11.1606    0.0115    0.0163    0.0379 ^ clkbuf_root_test_clk_115225/Y (BUFx12_ASAP7_75t_SL)
                      0.0180    0.0048    0.0427 ^ clkbuf_root_test_clk_215226/A (BUFx12_ASAP7_75t_SL)
       2   11.1198    0.0115    0.0170    0.0596 ^ clkbuf_root_test_clk_215226/Y (BUFx12_ASAP7_75t_SL)
                      0.0171    0.0044    0.0641 ^ clkbuf_root_test_clk_315227/A (BUFx12_ASAP7_75t_SL)
       1   10.3767    0.0114    0.0166    0.0807 ^ clkbuf_root_test_clk_315227/Y (BUFx12_ASAP7_75t_SL)
                      0.0170    0.0044    0.0851 ^ clkbuf_root_test_clk_415228/A (BUFx12_ASAP7_75t_SL)
       3    3.7629    0.0087    0.0157    0.1007 ^ clkbuf_root_test_clk_415228/Y (BUFx12_ASAP7_75t_SL)
                      0.0087    0.0003    0.1011 ^ clkbuf_test_delay_ring_clk_115257/A (BUFx2_ASAP7_75t_R)
       1    0.6041    0.0052    0.0133    0.1144 ^ clkbuf_test_delay_ring_clk_115257/Y (BUFx2_ASAP7_75t_R)
                      0.0052    0.0000    0.1144 ^ clkbuf_test_delay_ring_clk_215261/A (BUFx2_ASAP7_75t_R)
       1    0.7439    0.0055    0.0123    0.1267 ^ clkbuf_test_delay_ring_clk_215261/Y (BUFx2_ASAP7_75t_R)
                      0.0055    0.0001    0.1268 ^ clkbuf_test_delay_ring_clk_315262/A (BUFx2_ASAP7_75t_R)
       1    0.6067    0.0052    0.0122    0.1390 ^ clkbuf_test_delay_ring_clk_315262/Y (BUFx2_ASAP7_75t_R)
                      0.0052    0.0000    0.1391 ^ clkbuf_test_delay_ring_clk_415263/A (BUFx2_ASAP7_75t_R)
       1    0.6279    0.0052    0.0122    0.1512 ^ clkbuf_test_delay_ring_clk_415263/Y (BUFx2_ASAP7_75t_R)
                      0.0052    0.0000    0.1513 ^ clkbuf_test_delay_ring_clk_515264/A (BUFx2_ASAP7_75t_R)
       1    1.4621    0.0076    0.0136    0.1648 ^ clkbuf_test_delay_ring_clk_515264/Y (BUFx2_ASAP7_75t_R)
                      0.0076    0.0001    0.1649 ^ clkbuf_test_ring_clk15224/A (BUFx12_ASAP7_75t_SL)
       1   16.5406    0.0122    0.0149    0.1797 ^ clkbuf_test_ring_clk15224/Y (BUFx12_ASAP7_75t_SL)
                      0.0350    0.0109    0.1906 ^ u_ring_mux.u_mux/B1 (AO22x2_ASAP7_75t_SL)
       1    3.2433    0.0149    0.0155    0.2061 ^ u_ring_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
                      0.0149    0.0005    0.2065 ^ clkbuf_0__015463_/A (BUFx24_ASAP7_75t_SL)
      13   35.7995    0.0203    0.0189    0.2254 ^ clkbuf_0__015463_/Y (BUFx24_ASAP7_75t_SL)
                      0.0249    0.0051    0.2305 ^ clkbuf_leaf_7__015463_/A (BUFx12_ASAP7_75t_SL)
      28   19.9836    0.0162    0.0203    0.2509 ^ clkbuf_leaf_7__015463_/Y (BUFx12_ASAP7_75t_SL)
                      0.0167    0.0016    0.2525 ^ u_ring_node.reg_write_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.2605   clock uncertainty
                                0.0000    0.2605   clock reconvergence pessimism
                                0.0006    0.2611   library hold time
                                          0.2611   data required time
  -------------------------------------------------------------------------------------
                                          0.2611   data required time
                                         -0.2816   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0205   slack (MET)
