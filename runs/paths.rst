Worst paths of run signoff-6
============================

Excerpts from the sign-off tool's path reports of the base revision in the ``func`` mode (run
signoff-6, commit 649b6e0, block of run final-6). Times are in ns. The full reports are
build/signoff/dlt/timing/MODE/CORNER/setup.rpt and hold.rpt after ``make signoff``. Each
excerpt is the path of least slack among those of its report, copied unchanged.

Worst setup path at SS
----------------------

.. code-block:: text

   Startpoint: g_bank[3].u_bank.u_flush_fifo.occupied[0]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[1].u_bank.u_flush_fifo.occupied[2]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.7526    0.0203    0.0062    0.0062 ^ clk (in)
        1   19.9130    0.0167    0.0293    0.0355 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   27.3962    0.0419    0.0690    0.1045 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   18.5274    0.0323    0.0501    0.1547 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0515    0.0195    0.0460    0.2006 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.4029    0.0177    0.0355    0.2361 ^ clkbuf_3_7_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   21.0279    0.0331    0.0379    0.2739 ^ clkbuf_4_15_0_clk/Y (BUFx12_ASAP7_75t_L)
        9   23.9008    0.0361    0.0438    0.3177 ^ clkbuf_7_120_0_clk/Y (BUFx12_ASAP7_75t_L)
        9    9.6637    0.0243    0.0430    0.3607 ^ clkbuf_leaf_537_clk/Y (BUFx8_ASAP7_75t_L)
                       0.0245    0.0014    0.3620 ^ g_bank[3].u_bank.u_flush_fifo.occupied[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.5693    0.0330    0.0683    0.4303 ^ g_bank[3].u_bank.u_flush_fifo.occupied[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        2   29.1657    0.1325    0.0551    0.4854 ^ place11770/Y (BUFx3_ASAP7_75t_L)
        8    7.4727    0.0904    0.0769    0.5623 v _56100_/Y (OAI22x1_ASAP7_75t_SL)
        4   13.7745    0.1609    0.0778    0.6401 ^ _56175_/Y (OAI22x1_ASAP7_75t_SL)
        6   16.3358    0.1853    0.1016    0.7417 ^ _40326_/Y (AO21x1_ASAP7_75t_SL)
        8   12.3756    0.0370    0.0594    0.8010 ^ place11066/Y (BUFx6f_ASAP7_75t_L)
        1    0.9667    0.0183    0.0766    0.8776 v _40332_/Y (XNOR2x2_ASAP7_75t_R)
        1    0.6195    0.0367    0.0222    0.8998 ^ _40333_/Y (AOI22x1_ASAP7_75t_R)
        6   13.5802    0.1489    0.0755    0.9753 ^ _40334_/Y (AO21x1_ASAP7_75t_SL)
        1    4.3842    0.0609    0.0642    1.0395 ^ _40342_/Y (AND5x1_ASAP7_75t_SL)
        4   10.2061    0.0299    0.0354    1.0749 ^ place10403/Y (BUFx6f_ASAP7_75t_L)
       22   26.2272    0.1742    0.0813    1.1562 ^ place10399/Y (BUFx2_ASAP7_75t_L)
        1    1.0637    0.0210    0.0935    1.2497 ^ _40344_/Y (OA21x2_ASAP7_75t_R)
        1    0.5609    0.0298    0.0157    1.2653 v _40345_/Y (NOR2x1_ASAP7_75t_R)
                       0.0298    0.0000    1.2654 v g_bank[1].u_bank.u_flush_fifo.occupied[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           1.2654   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    2.1847    0.0183    0.0045    1.0045 ^ clk (in)
        1   19.6205    0.0166    0.0260    1.0304 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   24.3668    0.0382    0.0609    1.0913 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   15.4980    0.0282    0.0426    1.1340 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.5219    0.0167    0.0325    1.1665 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.2879    0.0135    0.0272    1.1937 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   17.0324    0.0299    0.0276    1.2213 ^ clkbuf_4_8_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   19.4006    0.0316    0.0450    1.2663 ^ clkbuf_7_71_0_clk/Y (BUFx12_ASAP7_75t_L)
        9    5.2154    0.0170    0.0336    1.2999 ^ clkbuf_leaf_588_clk/Y (BUFx8_ASAP7_75t_L)
                       0.0171    0.0003    1.3002 ^ g_bank[1].u_bank.u_flush_fifo.occupied[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2702   clock uncertainty
                                 0.0207    1.2909   clock reconvergence pessimism
                                -0.0204    1.2706   library setup time
                                           1.2706   data required time
   -------------------------------------------------------------------------------------
                                           1.2706   data required time
                                          -1.2654   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0052   slack (MET)

Worst hold path at SS
---------------------

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: g_bank[3].u_queue.read_sel[2]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.1847    0.0183    0.0045    0.0045 ^ clk (in)
        1   19.6205    0.0166    0.0260    0.0304 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   24.3668    0.0382    0.0609    0.0913 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   15.4980    0.0282    0.0426    0.1340 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.5219    0.0167    0.0325    0.1665 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   10.6459    0.0227    0.0286    0.1951 ^ clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   20.1777    0.0326    0.0415    0.2366 ^ clkbuf_4_11_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   18.2274    0.0302    0.0429    0.2796 ^ clkbuf_7_92_0_clk/Y (BUFx12_ASAP7_75t_L)
        5    4.4945    0.0316    0.0301    0.3097 ^ g_bank[3].u_bank.u_flush_fifo.g_entry[2].u_gate.u_icg_12/GCLK (ICGx2_ASAP7_75t_L)
                       0.0316    0.0006    0.3103 ^ g_bank[3].u_bank.u_flush_fifo.g_entry[2].data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.3103 v input external delay
        1    0.8652    0.0155    0.0017    0.3120 v scan_in[6] (in)
        1    0.4948    0.0103    0.0269    0.3388 v hold13744/Y (BUFx2_ASAP7_75t_R)
        1   11.8804    0.0625    0.0327    0.3715 v input12179/Y (BUFx2_ASAP7_75t_L)
                       0.0910    0.0217    0.3932 v g_bank[3].u_queue.read_sel[2]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3932   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.7526    0.0203    0.0062    0.0062 ^ clk (in)
        1   19.9130    0.0167    0.0293    0.0355 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   27.3962    0.0419    0.0690    0.1045 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   15.8253    0.0288    0.0469    0.1514 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.2244    0.0181    0.0428    0.1942 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7703    0.0195    0.0342    0.2284 ^ clkbuf_3_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   25.2378    0.0385    0.0380    0.2664 ^ clkbuf_4_1_0_clk/Y (BUFx12_ASAP7_75t_L)
       14   33.1582    0.0341    0.0554    0.3218 ^ clkbuf_7_14_0_clk/Y (BUFx24_ASAP7_75t_L)
       13    8.8000    0.0193    0.0398    0.3616 ^ clkbuf_leaf_95_clk/Y (BUFx10_ASAP7_75t_L)
                       0.0193    0.0005    0.3621 ^ g_bank[3].u_queue.read_sel[2]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3701   clock uncertainty
                                 0.0000    0.3701   clock reconvergence pessimism
                                 0.0052    0.3753   library hold time
                                           0.3753   data required time
   -------------------------------------------------------------------------------------
                                           0.3753   data required time
                                          -0.3932   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0179   slack (MET)

Worst setup path at FF
----------------------

.. code-block:: text

   Startpoint: flush_ready (input port clocked by clk)
   Endpoint: u_east.u_flush.g_entry[1].u_gate.u_icg_8
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.2076    0.0104    0.0033    0.0033 ^ clk (in)
        1   20.1430    0.0085    0.0165    0.0199 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   29.6804    0.0240    0.0474    0.0672 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   17.6575    0.0164    0.0287    0.0959 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.6844    0.0101    0.0288    0.1248 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.3904    0.0095    0.0216    0.1464 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   17.4831    0.0158    0.0201    0.1665 ^ clkbuf_4_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        6    8.4901    0.0104    0.0212    0.1878 ^ clkbuf_7_25_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.4951    0.0084    0.0201    0.2079 ^ g_bank2_u_bank_u_flush_fifo_g_entry2_u_gate_u_icg_4_delay/Y (BUFx4_ASAP7_75t_L)
       14   13.0189    0.0215    0.0202    0.2281 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[2].u_gate.u_icg_4/GCLK (ICGx4_ASAP7_75t_L)
                       0.0216    0.0010    0.2291 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[2].data[79]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4200    0.6491 ^ input external delay
        1    1.2314    0.0073    0.0013    0.6504 ^ flush_ready (in)
        3   25.3952    0.0788    0.0285    0.6790 ^ input12114/Y (BUFx2_ASAP7_75t_L)
       10    8.7827    0.0270    0.0365    0.7154 ^ _40163_/Y (OR2x2_ASAP7_75t_SL)
        4    4.7687    0.0325    0.0313    0.7467 ^ _40172_/Y (AO21x1_ASAP7_75t_R)
       11   14.7451    0.0871    0.0447    0.7914 v _52254_/Y (NOR2x1_ASAP7_75t_R)
                       0.0924    0.0121    0.8035 v u_east.u_flush.g_entry[1].u_gate.u_icg_8/ENA (ICGx4_ASAP7_75t_L)
                                           0.8035   data arrival time

                                 1.0000    1.0000   clock clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    2.6458    0.0094    0.0025    1.0025 ^ clk (in)
        1   19.8579    0.0085    0.0148    1.0172 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   26.6269    0.0221    0.0421    1.0594 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   17.7581    0.0160    0.0270    1.0863 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.9967    0.0094    0.0206    1.1069 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   11.3444    0.0107    0.0173    1.1243 ^ clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   22.9126    0.0186    0.0264    1.1507 ^ clkbuf_4_11_0_clk/Y (BUFx12_ASAP7_75t_L)
       10   28.0773    0.0178    0.0202    1.1709 ^ clkbuf_7_95_0_clk/Y (BUFx16f_ASAP7_75t_L)
                       0.0294    0.0073    1.1782 ^ u_east.u_flush.g_entry[1].u_gate.u_icg_8/CLK (ICGx4_ASAP7_75t_L)
                                -0.0300    1.1482   clock uncertainty
                                 0.0000    1.1482   clock reconvergence pessimism
                                -0.0359    1.1123   library setup time
                                           1.1123   data required time
   -------------------------------------------------------------------------------------
                                           1.1123   data required time
                                          -0.8035   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3088   slack (MET)

Worst hold path at FF
---------------------

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: g_bank[3].u_queue.read_sel[2]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.6458    0.0094    0.0025    0.0025 ^ clk (in)
        1   19.8579    0.0085    0.0148    0.0172 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   26.6269    0.0221    0.0421    0.0594 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   15.2754    0.0147    0.0247    0.0841 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.1142    0.0096    0.0244    0.1085 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.8201    0.0091    0.0189    0.1274 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   15.2022    0.0142    0.0176    0.1450 ^ clkbuf_4_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        6    7.7076    0.0098    0.0183    0.1634 ^ clkbuf_7_25_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7918    0.0074    0.0174    0.1808 ^ g_bank2_u_bank_u_flush_fifo_g_entry2_u_gate_u_icg_4_delay/Y (BUFx4_ASAP7_75t_L)
       14   11.6107    0.0194    0.0172    0.1979 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[2].u_gate.u_icg_4/GCLK (ICGx4_ASAP7_75t_L)
                       0.0196    0.0008    0.1988 ^ g_bank[2].u_bank.u_flush_fifo.g_entry[2].data[79]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1988 v input external delay
        1    0.9458    0.0069    0.0009    0.1996 v scan_in[6] (in)
        1    0.5856    0.0049    0.0121    0.2117 v hold13744/Y (BUFx2_ASAP7_75t_R)
        1   11.9998    0.0326    0.0143    0.2261 v input12179/Y (BUFx2_ASAP7_75t_L)
                       0.0736    0.0210    0.2471 v g_bank[3].u_queue.read_sel[2]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2471   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.2076    0.0104    0.0033    0.0033 ^ clk (in)
        1   20.1430    0.0085    0.0165    0.0199 ^ clk_trunk_buf/Y (BUFx24_ASAP7_75t_L)
        6   29.6804    0.0240    0.0474    0.0672 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   17.6575    0.0164    0.0287    0.0959 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.6844    0.0101    0.0288    0.1248 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.2304    0.0107    0.0216    0.1464 ^ clkbuf_3_0_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   28.8820    0.0200    0.0223    0.1687 ^ clkbuf_4_1_0_clk/Y (BUFx12_ASAP7_75t_L)
       14   37.6691    0.0208    0.0396    0.2083 ^ clkbuf_7_14_0_clk/Y (BUFx24_ASAP7_75t_L)
       13    9.7927    0.0111    0.0256    0.2339 ^ clkbuf_leaf_95_clk/Y (BUFx10_ASAP7_75t_L)
                       0.0112    0.0006    0.2345 ^ g_bank[3].u_queue.read_sel[2]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2425   clock uncertainty
                                 0.0000    0.2425   clock reconvergence pessimism
                                 0.0006    0.2431   library hold time
                                           0.2431   data required time
   -------------------------------------------------------------------------------------
                                           0.2431   data required time
                                          -0.2471   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0040   slack (MET)
