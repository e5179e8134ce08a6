Worst paths of run signoff-4
============================

Excerpts from the sign-off tool's path reports of the base revision in the ``func`` mode (run
signoff-4, commit d51f3b7, block of run final-4). Times are in ns. The full reports are
build/signoff/dlt/timing/MODE/CORNER/setup.rpt and hold.rpt after ``make signoff``. Each
excerpt is the path of least slack among those of its report, copied unchanged.

Worst setup path at SS
----------------------

.. code-block:: text

   Startpoint: g_bank[0].u_bank.u_flush_fifo.occupied[0]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[2].u_bank.u_flush_fifo.g_entry[0].data[87]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    4.5372    0.0279    0.0112    0.0112 ^ clk (in)
        2   22.3549    0.0170    0.0200    0.0312 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        1    6.2525    0.0162    0.0332    0.0644 ^ delaybuf_35_clk/Y (BUFx12_ASAP7_75t_L)
        1    7.3711    0.0176    0.0331    0.0974 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    8.5489    0.0193    0.0334    0.1308 ^ delaybuf_37_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3313    0.0109    0.0325    0.1633 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   12.3972    0.0236    0.0282    0.1915 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   10.4927    0.0223    0.0407    0.2322 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        3   10.8366    0.0224    0.0360    0.2682 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   10.6898    0.0222    0.0391    0.3073 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        8   41.6108    0.0312    0.0374    0.3447 ^ clkbuf_4_14__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
        4    6.0377    0.0191    0.0501    0.3948 ^ clkbuf_leaf_64_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0191    0.0004    0.3952 ^ g_bank[0].u_bank.u_flush_fifo.occupied[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2744    0.0298    0.0637    0.4589 v g_bank[0].u_bank.u_flush_fifo.occupied[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        2   27.0005    0.0931    0.0457    0.5046 v place11938/Y (BUFx3_ASAP7_75t_L)
        4    4.2325    0.0831    0.0851    0.5897 ^ _54636_/Y (OAI22x1_ASAP7_75t_L)
        3    2.1165    0.0460    0.0352    0.6249 v _54845_/Y (OAI21x1_ASAP7_75t_R)
        1    1.4225    0.0182    0.0357    0.6606 v _54846_/Y (AND5x1_ASAP7_75t_SL)
        4   28.5111    0.0452    0.0263    0.6869 v place10896/Y (BUFx6f_ASAP7_75t_L)
        1    0.4489    0.0248    0.1214    0.8083 v _41073_/Y (OA211x2_ASAP7_75t_SL)
        2    1.0708    0.0193    0.0410    0.8493 v _41074_/Y (OA211x2_ASAP7_75t_SL)
        2    1.3690    0.0201    0.0383    0.8876 v _41163_/Y (OA211x2_ASAP7_75t_SL)
        2    2.5228    0.0277    0.0394    0.9270 v _41164_/Y (AO32x1_ASAP7_75t_SL)
        2    1.3235    0.0484    0.0179    0.9450 ^ _41192_/Y (NAND2x1_ASAP7_75t_SL)
        2    7.8786    0.0473    0.0369    0.9819 ^ _46859_/Y (AND2x2_ASAP7_75t_SL)
        3   10.1738    0.0834    0.0397    1.0216 v _46860_/Y (NAND2x1_ASAP7_75t_SL)
       18   15.2520    0.0556    0.0663    1.0879 v place10187/Y (BUFx3_ASAP7_75t_L)
       45   32.1719    0.0600    0.0543    1.1422 v place10186/Y (BUFx6f_ASAP7_75t_L)
        1    6.8029    0.0442    0.1143    1.2565 v _46892_/Y (OA211x2_ASAP7_75t_SL)
        1    0.6156    0.0500    0.0200    1.2765 ^ _46893_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0500    0.0000    1.2766 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[0].data[87]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.2766   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    4.0404    0.0258    0.0090    1.0090 ^ clk (in)
        2   21.7698    0.0170    0.0176    1.0267 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        2   17.8610    0.0327    0.0732    1.0999 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   28.8701    0.0334    0.0366    1.1364 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
        2   12.5578    0.0297    0.0409    1.1774 ^ clkbuf_leaf_14_clk/Y (BUFx8_ASAP7_75t_L)
        3   14.9821    0.0262    0.0346    1.2120 ^ delaybuf_3_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.9923    0.0199    0.0291    1.2411 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   15.7642    0.0268    0.0306    1.2717 ^ clkbuf_0_g_bank[2].u_bank.u_flush_fifo.g_entry[0].gclk/Y (BUFx12_ASAP7_75t_L)
        4   12.5836    0.0230    0.0359    1.3076 ^ clkbuf_1_0_0_g_bank[2].u_bank.u_flush_fifo.g_entry[0].gclk/Y (BUFx12_ASAP7_75t_L)
       10    8.9460    0.0189    0.0293    1.3369 ^ clkbuf_3_1__f_g_bank[2].u_bank.u_flush_fifo.g_entry[0].gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0189    0.0004    1.3373 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[0].data[87]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.3073   clock uncertainty
                                 0.0045    1.3118   clock reconvergence pessimism
                                -0.0318    1.2801   library setup time
                                           1.2801   data required time
   -------------------------------------------------------------------------------------
                                           1.2801   data required time
                                          -1.2766   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0035   slack (MET)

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
        1    4.0404    0.0258    0.0090    0.0090 ^ clk (in)
        2   21.7698    0.0170    0.0176    0.0267 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        1    5.9599    0.0158    0.0297    0.0564 ^ delaybuf_35_clk/Y (BUFx12_ASAP7_75t_L)
        1    7.0786    0.0172    0.0293    0.0858 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    8.2563    0.0189    0.0298    0.1155 ^ delaybuf_37_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0388    0.0106    0.0288    0.1443 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.8121    0.0228    0.0252    0.1695 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    9.9076    0.0215    0.0360    0.2055 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    8.4176    0.0194    0.0339    0.2394 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.0326    0.0212    0.0325    0.2719 ^ clkbuf_3_5_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       13   16.9812    0.0292    0.0318    0.3037 ^ clkbuf_4_11__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
        9    4.5566    0.0161    0.0349    0.3386 ^ clkbuf_leaf_47_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0161    0.0002    0.3388 ^ g_bank[2].u_bank.slot_addr[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3388 v input external delay
        1    0.8459    0.0155    0.0016    0.3405 v scan_in[10] (in)
        1   16.8308    0.0867    0.0359    0.3763 v input12119/Y (BUFx2_ASAP7_75t_L)
                       0.1465    0.0391    0.4154 v g_bank[1].u_bank.issue_tag[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4154   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    4.5372    0.0279    0.0112    0.0112 ^ clk (in)
        2   22.3549    0.0170    0.0200    0.0312 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        1    6.2525    0.0162    0.0332    0.0644 ^ delaybuf_35_clk/Y (BUFx12_ASAP7_75t_L)
        1    7.3711    0.0176    0.0331    0.0974 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    8.5489    0.0193    0.0334    0.1308 ^ delaybuf_37_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3313    0.0109    0.0325    0.1633 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   12.3972    0.0236    0.0282    0.1915 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   10.4927    0.0223    0.0407    0.2322 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        3   10.8366    0.0224    0.0360    0.2682 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   11.1091    0.0218    0.0379    0.3061 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       12   18.2831    0.0304    0.0405    0.3466 ^ clkbuf_4_12__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
        9    5.4186    0.0173    0.0389    0.3855 ^ clkbuf_leaf_74_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0174    0.0005    0.3860 ^ g_bank[1].u_bank.issue_tag[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3940   clock uncertainty
                                 0.0000    0.3940   clock reconvergence pessimism
                                 0.0028    0.3968   library hold time
                                           0.3968   data required time
   -------------------------------------------------------------------------------------
                                           0.3968   data required time
                                          -0.4154   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0186   slack (MET)

Worst setup path at FF
----------------------

.. code-block:: text

   Startpoint: flush_ready (input port clocked by clk)
   Endpoint: u_east.u_flush.g_entry[0].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.0334    0.0142    0.0063    0.0063 ^ clk (in)
        2   22.8149    0.0075    0.0114    0.0177 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        2   19.9510    0.0197    0.0594    0.0771 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   30.5565    0.0149    0.0275    0.1046 ^ clkbuf_1_0_0_clk/Y (BUFx24_ASAP7_75t_L)
        2   15.6099    0.0168    0.0253    0.1299 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.5600    0.0124    0.0275    0.1574 ^ g_bank[0].u_bank.u_rd_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4   13.1062    0.0131    0.0177    0.1751 ^ clkbuf_0_g_bank[0].u_bank.rd_gclk/Y (BUFx12_ASAP7_75t_L)
        2    8.6035    0.0105    0.0224    0.1975 ^ clkbuf_2_1_0_g_bank[0].u_bank.rd_gclk/Y (BUFx12_ASAP7_75t_L)
       12   17.1444    0.0155    0.0226    0.2200 ^ clkbuf_3_2__f_g_bank[0].u_bank.rd_gclk/Y (BUFx12_ASAP7_75t_L)
        9    7.0924    0.0104    0.0213    0.2414 ^ clkbuf_leaf_29_g_bank[0].u_bank.rd_gclk/Y (BUFx8_ASAP7_75t_L)
                       0.0105    0.0004    0.2418 ^ g_bank[0].u_bank.rd_q_mask[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4200    0.6618 v input external delay
        1    1.3887    0.0074    0.0015    0.6633 v flush_ready (in)
        1    0.6434    0.0050    0.0136    0.6769 v hold16932/Y (BUFx2_ASAP7_75t_R)
        3   25.0001    0.0671    0.0181    0.6950 v input12065/Y (BUFx2_ASAP7_75t_L)
        1    2.9131    0.0134    0.0492    0.7442 v hold16933/Y (BUFx2_ASAP7_75t_R)
       11    9.5480    0.0269    0.0236    0.7678 v _39350_/Y (OR2x2_ASAP7_75t_SL)
        4    4.7744    0.0286    0.0317    0.7996 v _39361_/Y (AO21x1_ASAP7_75t_R)
        2    2.8763    0.0248    0.0193    0.8189 ^ _39362_/Y (NOR2x1_ASAP7_75t_R)
                       0.0249    0.0007    0.8196 ^ u_east.u_flush.g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                           0.8196   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    4.5893    0.0134    0.0052    1.0052 ^ clk (in)
        2   22.2446    0.0073    0.0102    1.0154 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        2   18.7684    0.0189    0.0530    1.0684 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   29.9388    0.0187    0.0220    1.0904 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
        1    2.3332    0.0069    0.0191    1.1096 ^ delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5039    0.0081    0.0141    1.1237 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.7961    0.0149    0.0173    1.1410 ^ delaybuf_13_clk/Y (BUFx12_ASAP7_75t_L)
        4   13.7002    0.0128    0.0199    1.1610 ^ delaybuf_12_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0255    0.0066    1.1676 ^ u_east.u_flush.g_entry[0].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                -0.0300    1.1376   clock uncertainty
                                 0.0000    1.1376   clock reconvergence pessimism
                                -0.0329    1.1047   library setup time
                                           1.1047   data required time
   -------------------------------------------------------------------------------------
                                           1.1047   data required time
                                          -0.8196   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2850   slack (MET)

Worst hold path at FF
---------------------

.. code-block:: text

   Startpoint: g_bank[0].u_bank.issue_set[5]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[0].u_bank.rd_q_set[5]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    4.5893    0.0134    0.0052    0.0052 ^ clk (in)
        2   22.2446    0.0073    0.0102    0.0154 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        1    6.1974    0.0083    0.0182    0.0336 ^ delaybuf_35_clk/Y (BUFx12_ASAP7_75t_L)
        1    7.3160    0.0093    0.0185    0.0521 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    8.4937    0.0100    0.0184    0.0705 ^ delaybuf_37_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2762    0.0062    0.0190    0.0895 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   12.2869    0.0120    0.0141    0.1036 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   10.3824    0.0116    0.0232    0.1268 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        3   10.3469    0.0113    0.0196    0.1464 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2   10.8892    0.0116    0.0205    0.1669 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       12   17.7832    0.0161    0.0215    0.1884 ^ clkbuf_4_12__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
        9    6.0966    0.0097    0.0178    0.2061 ^ clkbuf_leaf_70_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0101    0.0010    0.2071 ^ g_bank[0].u_bank.issue_set[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.7398    0.0279    0.0373    0.2444 ^ g_bank[0].u_bank.issue_set[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7409    0.0062    0.0169    0.2613 ^ hold14302/Y (BUFx2_ASAP7_75t_R)
        1    0.6919    0.0054    0.0047    0.2660 v _36464_/Y (INVx1_ASAP7_75t_R)
                       0.0054    0.0000    0.2661 v g_bank[0].u_bank.rd_q_set[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2661   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.0334    0.0142    0.0063    0.0063 ^ clk (in)
        2   22.8149    0.0075    0.0114    0.0177 ^ wire12463/Y (BUFx12f_ASAP7_75t_SL)
        2   19.9510    0.0197    0.0594    0.0771 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   30.5565    0.0149    0.0275    0.1046 ^ clkbuf_1_0_0_clk/Y (BUFx24_ASAP7_75t_L)
        2   15.6099    0.0168    0.0253    0.1299 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.5600    0.0124    0.0275    0.1574 ^ g_bank[0].u_bank.u_rd_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4   13.1062    0.0131    0.0177    0.1751 ^ clkbuf_0_g_bank[0].u_bank.rd_gclk/Y (BUFx12_ASAP7_75t_L)
        2    7.7161    0.0098    0.0227    0.1978 ^ clkbuf_2_0_0_g_bank[0].u_bank.rd_gclk/Y (BUFx12_ASAP7_75t_L)
       11   23.3567    0.0187    0.0233    0.2211 ^ clkbuf_3_0__f_g_bank[0].u_bank.rd_gclk/Y (BUFx12_ASAP7_75t_L)
        7    5.7543    0.0096    0.0250    0.2461 ^ clkbuf_leaf_66_g_bank[0].u_bank.rd_gclk/Y (BUFx8_ASAP7_75t_L)
                       0.0097    0.0005    0.2466 ^ g_bank[0].u_bank.rd_q_set[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2546   clock uncertainty
                                -0.0023    0.2522   clock reconvergence pessimism
                                 0.0047    0.2569   library hold time
                                           0.2569   data required time
   -------------------------------------------------------------------------------------
                                           0.2569   data required time
                                          -0.2661   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0092   slack (MET)
