Worst paths of run signoff-5
============================

Excerpts from the sign-off tool's path reports of the base revision in the ``func`` mode (run
signoff-5, commit e4eb51e, block of run final-5). Times are in ns. The full reports are
build/signoff/dlt/timing/MODE/CORNER/setup.rpt and hold.rpt after ``make signoff``. Each
excerpt is the path of least slack among those of its report, copied unchanged.

Worst setup path at SS
----------------------

.. code-block:: text

   Startpoint: g_bank[0].u_bank.rd_q_hit[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[0].u_bank.u_flush_fifo.g_entry[2].data[48]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.5896    0.0198    0.0059    0.0059 ^ clk (in)
        1   19.8450    0.0141    0.0285    0.0344 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   16.8921    0.0319    0.0787    0.1131 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   19.7890    0.0335    0.0487    0.1618 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        3    6.7841    0.0178    0.0494    0.2112 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.7942    0.0228    0.0323    0.2435 ^ clkbuf_3_6_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   14.5617    0.0260    0.0423    0.2859 ^ clkbuf_5_27_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   20.0260    0.0201    0.0356    0.3215 ^ clkbuf_7_111__f_clk/Y (BUFx24_ASAP7_75t_L)
        8    5.6791    0.0289    0.0497    0.3712 ^ g_bank[0].u_bank.u_rd_gate.u_icg_44/GCLK (ICGx3_ASAP7_75t_L)
                       0.0289    0.0002    0.3713 ^ g_bank[0].u_bank.rd_q_hit[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5   17.5989    0.2257    0.1551    0.5264 ^ g_bank[0].u_bank.rd_q_hit[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3    1.6560    0.0623    0.0218    0.5482 v _38463_/Y (NAND2x1_ASAP7_75t_SL)
        8   12.0386    0.1099    0.0906    0.6388 v _38473_/Y (OR5x1_ASAP7_75t_SL)
        8    8.5847    0.1137    0.0860    0.7248 ^ _38486_/Y (NAND2x1_ASAP7_75t_SL)
        1    1.0010    0.0411    0.0411    0.7659 v _38556_/Y (OAI22x1_ASAP7_75t_R)
        4    3.6412    0.0709    0.0378    0.8037 ^ _38557_/Y (AOI211x1_ASAP7_75t_SL)
        1    1.0980    0.0263    0.0540    0.8577 ^ _38582_/Y (AND3x1_ASAP7_75t_R)
        1    0.7564    0.0193    0.0166    0.8743 v _38584_/Y (OAI21x1_ASAP7_75t_R)
        2    1.7711    0.0274    0.0411    0.9154 v _38587_/Y (AO221x1_ASAP7_75t_L)
       45   42.3603    0.0920    0.0525    0.9679 v place10411/Y (BUFx5_ASAP7_75t_L)
       38   37.1562    0.0853    0.1086    1.0765 v place10410/Y (BUFx5_ASAP7_75t_L)
        1    1.2746    0.0273    0.1281    1.2046 v _48123_/Y (OA211x2_ASAP7_75t_SL)
        1    0.7774    0.0503    0.0150    1.2196 ^ _48124_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0503    0.0001    1.2197 ^ g_bank[0].u_bank.u_flush_fifo.g_entry[2].data[48]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.2197   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    2.0217    0.0178    0.0042    1.0042 ^ clk (in)
        1   19.5525    0.0141    0.0252    1.0294 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   16.3071    0.0310    0.0703    1.0997 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        3   10.3868    0.0222    0.0363    1.1360 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   14.6954    0.0264    0.0324    1.1684 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   10.5408    0.0219    0.0386    1.2070 ^ clkbuf_3_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   13.3504    0.0246    0.0360    1.2431 ^ clkbuf_5_15_0_clk/Y (BUFx12_ASAP7_75t_L)
        9   23.9202    0.0246    0.0355    1.2786 ^ clkbuf_7_63__f_clk/Y (BUFx24_ASAP7_75t_L)
        8    5.2126    0.0356    0.0321    1.3107 ^ g_bank[0].u_bank.u_flush_fifo.g_entry[2].u_gate.u_icg_14/GCLK (ICGx2_ASAP7_75t_L)
                       0.0356    0.0002    1.3109 ^ g_bank[0].u_bank.u_flush_fifo.g_entry[2].data[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2809   clock uncertainty
                                 0.0134    1.2943   clock reconvergence pessimism
                                -0.0275    1.2668   library setup time
                                           1.2668   data required time
   -------------------------------------------------------------------------------------
                                           1.2668   data required time
                                          -1.2197   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0472   slack (MET)

Worst hold path at SS
---------------------

.. code-block:: text

   Startpoint: scan_in[10] (input port clocked by clk)
   Endpoint: g_bank[1].u_bank.issue_tag[15]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.0217    0.0178    0.0042    0.0042 ^ clk (in)
        1   19.5525    0.0141    0.0252    0.0294 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   16.3071    0.0310    0.0703    0.0997 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        3   10.3868    0.0222    0.0363    0.1360 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   14.6954    0.0264    0.0324    0.1684 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   10.5408    0.0219    0.0386    0.2070 ^ clkbuf_3_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.2043    0.0214    0.0357    0.2427 ^ clkbuf_5_14_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   24.1008    0.0353    0.0362    0.2789 ^ clkbuf_7_56__f_clk/Y (BUFx12_ASAP7_75t_L)
       12    7.3604    0.0289    0.0340    0.3128 ^ g_bank[0].u_bank.u_wd_gate.u_icg_4/GCLK (ICGx4_ASAP7_75t_L)
                       0.0291    0.0011    0.3140 ^ g_bank[0].u_bank.wd_q_mask[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3140 v input external delay
        1    0.8056    0.0154    0.0015    0.3155 v scan_in[10] (in)
        1   16.4755    0.0852    0.0350    0.3505 v input12119/Y (BUFx2_ASAP7_75t_L)
                       0.1441    0.0384    0.3889 v g_bank[1].u_bank.issue_tag[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3889   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.5896    0.0198    0.0059    0.0059 ^ clk (in)
        1   19.8450    0.0141    0.0285    0.0344 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   16.8921    0.0319    0.0787    0.1131 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        3   11.5397    0.0227    0.0413    0.1544 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.1408    0.0283    0.0368    0.1912 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   13.8639    0.0252    0.0494    0.2406 ^ clkbuf_3_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   10.2650    0.0206    0.0399    0.2805 ^ clkbuf_5_9_0_clk/Y (BUFx12_ASAP7_75t_L)
       12   25.1314    0.0380    0.0376    0.3181 ^ clkbuf_7_39__f_clk/Y (BUFx12_ASAP7_75t_L)
        9    5.5707    0.0180    0.0437    0.3618 ^ clkbuf_leaf_191_clk/Y (BUFx8_ASAP7_75t_L)
                       0.0180    0.0004    0.3622 ^ g_bank[1].u_bank.issue_tag[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3702   clock uncertainty
                                 0.0000    0.3702   clock reconvergence pessimism
                                 0.0031    0.3732   library hold time
                                           0.3732   data required time
   -------------------------------------------------------------------------------------
                                           0.3732   data required time
                                          -0.3889   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0157   slack (MET)

Worst setup path at FF
----------------------

.. code-block:: text

   Startpoint: flush_ready (input port clocked by clk)
   Endpoint: u_east.u_flush.g_entry[1].u_gate.u_icg_3
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.0446    0.0102    0.0032    0.0032 ^ clk (in)
        1   20.0750    0.0078    0.0162    0.0194 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   17.3521    0.0176    0.0576    0.0770 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   22.0690    0.0181    0.0305    0.1076 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        3   10.6770    0.0117    0.0265    0.1340 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   12.4886    0.0123    0.0261    0.1601 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   18.4663    0.0166    0.0238    0.1840 ^ clkbuf_5_16_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.4976    0.0089    0.0287    0.2126 ^ g_bank2_u_bank_u_wd_gate_u_icg_7_delay/Y (BUFx4_ASAP7_75t_L)
       15   11.3044    0.0246    0.0193    0.2319 ^ g_bank[2].u_bank.u_wd_gate.u_icg_7/GCLK (ICGx3_ASAP7_75t_L)
                       0.0253    0.0023    0.2343 ^ g_bank[2].u_bank.wd_q_tag[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4200    0.6543 v input external delay
        1    1.2829    0.0073    0.0013    0.6556 v flush_ready (in)
        3   29.1965    0.0782    0.0199    0.6755 v input12065/Y (BUFx2_ASAP7_75t_L)
       11    9.3928    0.0272    0.0631    0.7386 v _39350_/Y (OR2x2_ASAP7_75t_SL)
        4    4.7573    0.0286    0.0310    0.7696 v _39361_/Y (AO21x1_ASAP7_75t_R)
       10   13.4934    0.0889    0.0457    0.8152 ^ _51146_/Y (NOR2x1_ASAP7_75t_R)
                       0.0898    0.0052    0.8205 ^ u_east.u_flush.g_entry[1].u_gate.u_icg_3/ENA (ICGx3_ASAP7_75t_L)
                                           0.8205   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    2.4828    0.0092    0.0024    1.0024 ^ clk (in)
        1   19.7899    0.0077    0.0144    1.0168 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   16.7819    0.0172    0.0514    1.0683 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   19.2518    0.0164    0.0269    1.0952 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        3    6.6188    0.0099    0.0296    1.1248 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   12.8451    0.0115    0.0176    1.1424 ^ clkbuf_3_7_0_clk/Y (BUFx12_ASAP7_75t_L)
        4    8.5999    0.0102    0.0164    1.1588 ^ clkbuf_5_29_0_clk/Y (BUFx12_ASAP7_75t_L)
        9   23.7300    0.0184    0.0210    1.1798 ^ clkbuf_7_117__f_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0187    0.0013    1.1811 ^ u_east.u_flush.g_entry[1].u_gate.u_icg_3/CLK (ICGx3_ASAP7_75t_L)
                                -0.0300    1.1511   clock uncertainty
                                 0.0000    1.1511   clock reconvergence pessimism
                                -0.0300    1.1212   library setup time
                                           1.1212   data required time
   -------------------------------------------------------------------------------------
                                           1.1212   data required time
                                          -0.8205   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3007   slack (MET)

Worst hold path at FF
---------------------

.. code-block:: text

   Startpoint: g_bank[2].u_bank.wd_q_mask[249]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[2].u_bank.wd_q_tag[120]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4828    0.0092    0.0024    0.0024 ^ clk (in)
        1   19.7899    0.0077    0.0144    0.0168 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   16.7819    0.0172    0.0514    0.0683 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        3   11.3227    0.0120    0.0224    0.0907 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        3    8.7059    0.0104    0.0215    0.1122 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   12.4970    0.0118    0.0192    0.1314 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   12.8074    0.0129    0.0216    0.1529 ^ clkbuf_5_5_0_clk/Y (BUFx12_ASAP7_75t_L)
       11   26.5915    0.0145    0.0182    0.1711 ^ clkbuf_7_21__f_clk/Y (BUFx16f_ASAP7_75t_L)
       15    8.4893    0.0191    0.0205    0.1916 ^ g_bank[2].u_bank.u_wd_gate.u_icg_14/GCLK (ICGx3_ASAP7_75t_L)
                       0.0192    0.0007    0.1923 ^ g_bank[2].u_bank.wd_q_mask[249]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    5.8787    0.0362    0.0424    0.2348 v g_bank[2].u_bank.wd_q_mask[249]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8489    0.0067    0.0219    0.2567 v hold13563/Y (BUFx2_ASAP7_75t_R)
                       0.0067    0.0001    0.2568 v g_bank[2].u_bank.wd_q_tag[120]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2568   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.0446    0.0102    0.0032    0.0032 ^ clk (in)
        1   20.0750    0.0078    0.0162    0.0194 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        2   17.3521    0.0176    0.0576    0.0770 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   22.0690    0.0181    0.0305    0.1076 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        3   10.6770    0.0117    0.0265    0.1340 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   12.4886    0.0123    0.0261    0.1601 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2567    0.0150    0.0240    0.1841 ^ clkbuf_5_17_0_clk/Y (BUFx12_ASAP7_75t_L)
       12   42.4566    0.0208    0.0273    0.2115 ^ clkbuf_7_68__f_clk/Y (BUFx24_ASAP7_75t_L)
       12    9.8870    0.0182    0.0302    0.2416 ^ g_bank[2].u_bank.u_wd_gate.u_icg_5/GCLK (ICGx4_ASAP7_75t_L)
                       0.0185    0.0015    0.2431 ^ g_bank[2].u_bank.wd_q_tag[120]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2511   clock uncertainty
                                -0.0088    0.2424   clock reconvergence pessimism
                                 0.0066    0.2489   library hold time
                                           0.2489   data required time
   -------------------------------------------------------------------------------------
                                           0.2489   data required time
                                          -0.2568   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0079   slack (MET)
