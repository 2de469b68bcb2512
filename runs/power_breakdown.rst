Power breakdown of the reference run
====================================

``scripts/power_breakdown.py`` (``make power-breakdown``) gives the
workload power of one database by group and by unit. It simulates the
workload bench (``+test=workload``, the whole run, as sign-off's power
check does) on the database's own netlist in Verilator, reads the SAIF into
OpenROAD with the TT Liberty, the functional SDC and the database's
parasitics, and takes each instance's power. A second pass, in which every
flop pin but the clock keeps its duty and gets no toggles, gives the flops'
clock-pin power. The groups and the units each add up to ``report_power``'s
total within 1%, or the script fails. It was seen to fail on a SAIF cut in
half and on one with every fourth cell left out (``make
power-breakdown-bad``).

The figures below come from lane-16 and top-21, the reference run (release
1.2's RTL through release 1.1's flow, ``runs/reference.rst``), at commit
4b22310 of the script. The lane is the routed database with the flow's
extracted parasitics. The top is its global-routing database
(``5_1_grt.odb``), whose parasitics are estimated. On release 1.1's routed
databases (lane-15, top-20) the script gave 22.09 mW for the lane and
164.53 mW for the die, against sign-off's 22.08 and 164.54 mW.

Lane (lane-16, routed)
----------------------

The tool's lines::

    Database /var/cache/conilurus-build/lane/results/asap7/enc_lane/base/6_final.odb, parasitics 6_final.spef, TT Liberty of every Vt flavour used, constraints/enc_lane.func.sdc, clocks propagated.
    Activity from /var/cache/power-breakdown/ref_lane_final/sim/workload.saif: 7,889.9 ns of +test=workload on the database's netlist, 147428 of 147428 pins annotated (100.0%), bench passed after 8405 tx cycles.
    
    ===========================  ===========  ============  ==========  ========  =======
    group                        internal mW  switching mW  leakage mW  total mW  share %
    ===========================  ===========  ============  ==========  ========  =======
    clock buffers and inverters        2.282         1.652       0.020     3.955     17.3
    clock gates                        0.011         0.003       0.000     0.013      0.1
    flop clock pins                    3.691         0.000       0.000     3.691     16.2
    registers                          1.396         0.869       0.010     2.275     10.0
    combinational logic                5.574         4.107       0.033     9.714     42.6
    hold buffers                       0.036         0.027       0.000     0.063      0.3
    other repair buffers               1.100         1.983       0.019     3.102     13.6
    sum of the groups                 14.090         8.641       0.083    22.814    100.0
    report_power total                14.090         8.641       0.083    22.813    100.0
    ===========================  ===========  ============  ==========  ========  =======

Sign-off's power check read 22.798 mW on the same database (lane-16's sign-off).

By unit, dynamic power in mW and leakage apart::

    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    unit                 flops  Q toggle  registers  clock pins  clock cells  logic  buffers  macros  leakage  total mW
    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    short FIR              975     0.349      0.861       1.215        0.000  6.151    1.746   0.000    0.018     9.990
    LMS                    813     0.266      0.594       1.024        0.000  2.486    0.881   0.000    0.034     5.019
    rx_clk tree              0         -      0.000       0.000        3.581  0.000    0.000   0.000    0.013     3.594
    decimator              206     0.235      0.133       0.254        0.000  0.424    0.147   0.000    0.002     0.960
    TX FIFO                708     0.079      0.239       0.212        0.007  0.262    0.187   0.000    0.002     0.909
    recombination          383     0.153      0.136       0.468        0.000  0.245    0.052   0.000    0.003     0.904
    tx_clk tree              0         -      0.000       0.000        0.353  0.000    0.000   0.000    0.008     0.361
    lane, own registers    104     0.447      0.150       0.128        0.000  0.009    0.060   0.000    0.000     0.348
    return FIFO            305     0.032      0.030       0.105        0.007  0.069    0.064   0.000    0.001     0.276
    symbol window          103     0.455      0.114       0.126        0.000  0.022    0.000   0.000    0.000     0.263
    lane registers         119     0.024      0.008       0.158        0.000  0.015    0.007   0.000    0.002     0.191
    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========

Registers by clock-pin power, the first 20. Any bit is the share of the clock's cycles in which at least one bit changes::

    ===============================  ===================  ======  ====  ========  =======  =======  =============  =======
    register                         unit                 clock   bits  Q toggle  max bit  any bit  clock pins mW  data mW
    ===============================  ===================  ======  ====  ========  =======  =======  =============  =======
    u_short_lms.accumulator          LMS                  rx_clk   480     0.153    0.924    0.975         0.6143   0.1732
    u_short_fir.final_rows           short FIR            rx_clk   423     0.280    0.514    1.000         0.5357   0.2890
    u_short_lms.gradient             LMS                  rx_clk   261     0.414    0.504    0.975         0.3223   0.3055
    u_short_fir.next_line            short FIR            rx_clk   144     0.488    0.498    0.975         0.1755   0.1795
    u_short_fir.high_control         short FIR            rx_clk    84     0.436    0.496    0.975         0.1033   0.0933
    u_tx_fifo.u_fifo.read_data       TX FIFO              rx_clk    77     0.326    0.498    0.975         0.0969   0.0673
    u_recombine.numerator_continue   recombination        rx_clk    78     0.211    0.494    0.941         0.0952   0.0412
    u_recombine.numerator_second     recombination        rx_clk    77     0.039    0.064    0.119         0.0941   0.0063
    u_short_fir.low_control          short FIR            rx_clk    74     0.396    0.494    0.975         0.0919   0.0693
    u_short_lms.next_code            LMS                  rx_clk    72     0.488    0.498    0.975         0.0878   0.1151
    u_recombine.numerator_start      recombination        rx_clk    70     0.034    0.062    0.119         0.0853   0.0066
    u_short_fir.residual             short FIR            rx_clk    66     0.380    0.511    1.000         0.0804   0.0552
    u_short_fir.echo_line            short FIR            rx_clk    64     0.487    0.492    0.975         0.0780   0.0906
    u_recombine.afe_minus_tail       recombination        rx_clk    63     0.484    0.569    1.000         0.0768   0.0626
    row_late                         lane, own registers  rx_clk    63     0.484    0.569    1.000         0.0768   0.0994
    u_symbol_window.previous         symbol window        rx_clk    48     0.488    0.498    0.975         0.0585   0.0631
    u_symbol_window.earlier          symbol window        rx_clk    48     0.488    0.498    0.975         0.0585   0.0512
    u_short_fir.cancel_data          short FIR            rx_clk    36     0.402    0.497    0.975         0.0439   0.0467
    u_return_fifo.u_fifo.read_data   return FIFO          tx_clk    32     0.058    0.121    0.122         0.0423   0.0041
    u_lane_regs.return_word          lane registers       rx_clk    31     0.060    0.122    0.122         0.0410   0.0046
    ===============================  ===================  ======  ====  ========  =======  =======  =============  =======

Hold buffers by what drives them and the pins that their cones end on::

    ================  ============  =====  ========  ======
    from              cone ends on  cells  area um2  mW
    ================  ============  =====  ========  ======
    flop              flop SI         399     29.09  0.0170
    input port        flop D          112      8.16  0.0459
    input port        flop SI          13      0.95  0.0000
    all hold buffers                  524     38.20  0.0629
    ================  ============  =====  ========  ======

Clock cells and nets by clock, and the largest masters::

    ==========  =====  ===========  ============  =======  ==========  =======  ======
    clock       cells  internal mW  switching mW  fan-out  clock nets  wire fF  pin fF
    ==========  =====  ===========  ============  =======  ==========  =======  ======
    rx_clk        365       2.0449        1.5431      9.4         216    825.7  2435.1
    tx_clk        151       0.2481        0.1119      5.4          95    318.7   661.1
    all clocks    516       2.2930        1.6550                  311   1144.4  3096.2
    ==========  =====  ===========  ============  =======  ==========  =======  ======

    ======  =========================  =====  ===========  ============  =======
    clock   master                     cells  internal mW  switching mW  fan-out
    ======  =========================  =====  ===========  ============  =======
    rx_clk  BUFx16f_ASAP7_75t_SL         208       1.9216        1.5417     16.4
    rx_clk  INVx4_ASAP7_75t_SL            18       0.0186        0.0000      0.0
    rx_clk  CKINVDCx20_ASAP7_75t_L         4       0.0174        0.0000      0.0
    rx_clk  INVx3_ASAP7_75t_SL            11       0.0091        0.0000      0.0
    rx_clk  INVx5_ASAP7_75t_L             11       0.0090        0.0000      0.0
    rx_clk  INVx8_ASAP7_75t_SL             4       0.0085        0.0000      0.0
    rx_clk  INVx6_ASAP7_75t_R             10       0.0077        0.0000      0.0
    rx_clk  ICGx1_ASAP7_75t_R              8       0.0053        0.0014      1.0
    ======  =========================  =====  ===========  ============  =======

Top (top-21, global route)
--------------------------

The tool's lines::

    Database /var/cache/conilurus-build/top/results/asap7/enc_top/base/5_1_grt.odb, parasitics estimated from the global routing, TT Liberty of every Vt flavour used, constraints/enc_top.func.sdc, clocks propagated.
    Activity from /var/cache/power-breakdown/ref_top_grt/sim/workload.saif: 7,889.9 ns of +test=workload on the database's netlist, 149414 of 149648 pins annotated (99.8%), bench passed after 8405 tx cycles.
    
    ==============================  ===========  ============  ==========  ========  =======
    group                           internal mW  switching mW  leakage mW  total mW  share %
    ==============================  ===========  ============  ==========  ========  =======
    clock buffers and inverters           3.284         2.691       0.004     5.980      9.9
    clock gates                           0.001         0.000       0.000     0.001      0.0
    flop clock pins                       5.880         0.000       0.000     5.880      9.8
    registers                             1.343         0.864       0.015     2.222      3.7
    combinational logic                   3.220         3.483       0.017     6.721     11.2
    hold buffers                          0.526         0.457       0.000     0.983      1.6
    other repair buffers                  0.771         2.420       0.004     3.195      5.3
    macros (register files)              34.390         0.000       0.773    35.163     58.5
    lanes (hardened, Liberty view)        0.000         0.000       0.000     0.000      0.0
    sum of the groups                    49.415         9.915       0.814    60.144    100.0
    report_power total                   49.415         9.914       0.814    60.143    100.0
    ==============================  ===========  ============  ==========  ========  =======

The four lanes count with the lane's own 22.813 mW, and sign-off adds 3.0 mW for each register file. The register files' own 35.163 mW is what their Liberty gives their two clock pins, 1.345 pJ an edge each.

By unit, dynamic power in mW and leakage apart::

    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    unit                 flops  Q toggle  registers  clock pins  clock cells  logic  buffers  macros  leakage  total mW
    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    tail column 1          697     0.133      0.229       0.580        0.000  0.644    0.199   5.732    0.133     7.517
    tail column 2          609     0.150      0.224       0.570        0.000  0.652    0.166   5.732    0.133     7.477
    tail column 5          609     0.149      0.238       0.570        0.000  0.669    0.121   5.732    0.133     7.462
    tail column 4          609     0.159      0.242       0.571        0.000  0.607    0.168   5.732    0.133     7.452
    tail column 0          697     0.126      0.214       0.582        0.000  0.595    0.180   5.732    0.133     7.435
    tail column 3          609     0.152      0.220       0.570        0.000  0.607    0.143   5.732    0.133     7.404
    tx_clk tree              0         -      0.000       0.000        5.502  0.000    0.000   0.000    0.004     5.506
    tail engine, shared    880     0.123      0.299       1.052        0.001  2.077    0.898   0.000    0.007     4.335
    rx port registers 2     74     0.426      0.076       0.091        0.000  0.109    0.598   0.000    0.001     0.873
    rx port registers 0     74     0.405      0.074       0.091        0.000  0.112    0.532   0.000    0.001     0.810
    rx port registers 1     74     0.401      0.094       0.091        0.000  0.061    0.488   0.000    0.001     0.735
    rx port registers 3     74     0.403      0.092       0.091        0.000  0.058    0.436   0.000    0.001     0.677
    TX distribution        189     0.159      0.084       0.245        0.000  0.257    0.020   0.000    0.001     0.607
    tx port registers      121     0.194      0.050       0.155        0.000  0.056    0.182   0.000    0.001     0.445
    management             294     0.000      0.000       0.390        0.000  0.005    0.005   0.000    0.002     0.401
    TX decimation           40     0.374      0.043       0.049        0.000  0.175    0.014   0.000    0.000     0.282
    return capture         128     0.057      0.017       0.169        0.000  0.011    0.006   0.000    0.000     0.203
    rx_clk0 tree             0         -      0.000       0.000        0.120  0.000    0.000   0.000    0.000     0.120
    rx_clk2 tree             0         -      0.000       0.000        0.118  0.000    0.000   0.000    0.000     0.118
    rx_clk1 tree             0         -      0.000       0.000        0.118  0.000    0.000   0.000    0.000     0.118
    rx_clk3 tree             0         -      0.000       0.000        0.117  0.000    0.000   0.000    0.000     0.117
    block timer              9     0.216      0.006       0.011        0.000  0.009    0.013   0.000    0.000     0.040
    top, own registers       0         -      0.005       0.002        0.000  0.000    0.000   0.000    0.000     0.007
    clock muxes              0         -      0.000       0.000        0.000  0.000    0.005   0.000    0.000     0.005
    lanes                    0         -      0.000       0.000        0.000  0.000    0.000   0.000    0.000     0.000
    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========

Registers by clock-pin power, the first 12. Any bit is the share of the clock's cycles in which at least one bit changes::

    =========================================  ===================  ======  ====  ========  =======  =======  =============  =======
    register                                   unit                 clock   bits  Q toggle  max bit  any bit  clock pins mW  data mW
    =========================================  ===================  ======  ====  ========  =======  =======  =============  =======
    u_tail_engine.pair_taps_carry              tail engine, shared  tx_clk   128     0.017    0.029    0.242         0.1614   0.0057
    u_tail_engine.pair_taps_sum                tail engine, shared  tx_clk   128     0.021    0.033    0.243         0.1598   0.0069
    u_tx_dist.lane_side                        TX distribution      tx_clk   112     0.059    0.125    0.245         0.1480   0.0141
    u_tail_engine.replica_q                    tail engine, shared  tx_clk    80     0.026    0.031    0.237         0.0974   0.0050
    u_return_capture.response_data             return capture       tx_clk    64     0.061    0.066    0.122         0.0850   0.0098
    u_mgmt.u_queue.entry_data                  management           tx_clk    64     0.000    0.000    0.001         0.0847   0.0000
    u_tail_engine.u_history.replica_decimated  tail engine, shared  tx_clk    66     0.427    0.490    0.973         0.0812   0.0714
    u_tail_engine.u_history.update_decimated   tail engine, shared  tx_clk    66     0.422    0.488    0.964         0.0811   0.0755
    u_tail_engine.tap0_coefficient             tail engine, shared  tx_clk    64     0.009    0.033    0.219         0.0806   0.0014
    u_tail_engine.u_column0.total_q            tail column 0        tx_clk    47     0.133    0.540    0.963         0.0610   0.0147
    u_tail_engine.u_column1.total_q            tail column 1        tx_clk    47     0.155    0.503    0.955         0.0608   0.0173
    u_tail_engine.u_column2.total_q            tail column 2        tx_clk    47     0.164    0.503    0.948         0.0606   0.0176
    =========================================  ===================  ======  ====  ========  =======  =======  =============  =======

Hold buffers by what drives them and the pins that their cones end on::

    ================  ============================  =====  ========  ======
    from              cone ends on                  cells  area um2  mW
    ================  ============================  =====  ========  ======
    flop              flop SI                        2293    167.16  0.2703
    flop              register-file input            1277     93.09  0.2855
    input port        flop D                          437     31.86  0.1554
    flop              output port                     289     21.13  0.1785
    flop              flop SI, register-file input    183     13.34  0.0496
    flop, input port  flop D                          173     12.61  0.0254
    lane output       output port                      82      5.98  0.0000
    flop              flop D                           68      4.96  0.0106
    flop              flop D, flop SI                  38      2.77  0.0075
    input port        lane input                       30      2.19  0.0000
    lane output       flop D                           24      1.75  0.0000
    input port        flop SI                          16      1.17  0.0000
    flop              latch D                           1      0.07  0.0002
    all hold buffers                                 4911    358.07  0.9830
    ================  ============================  =====  ========  ======

Clock cells and nets by clock, and the largest masters::

    ==========  =====  ===========  ============  =======  ==========  =======  ======
    clock       cells  internal mW  switching mW  fan-out  clock nets  wire fF  pin fF
    ==========  =====  ===========  ============  =======  ==========  =======  ======
    rx_clk0        23       0.0726        0.0470      4.2          17     37.0    64.9
    rx_clk1        23       0.0723        0.0459      4.2          17     34.1    64.8
    rx_clk2        23       0.0725        0.0458      4.2          17     34.1    65.4
    rx_clk3        23       0.0728        0.0445      4.2          17     30.6    65.4
    tx_clk        977       2.9948        2.5085      6.6         559   1739.6  4321.1
    all clocks   1069       3.2850        2.6917                  627   1875.4  4581.6
    ==========  =====  ===========  ============  =======  ==========  =======  ======

    =======  =========================  =====  ===========  ============  =======
    clock    master                     cells  internal mW  switching mW  fan-out
    =======  =========================  =====  ===========  ============  =======
    rx_clk0  BUFx12_ASAP7_75t_L            10       0.0621        0.0426      9.0
    rx_clk0  BUFx2_ASAP7_75t_L              5       0.0056        0.0024      1.0
    rx_clk0  AO22x2_ASAP7_75t_L             1       0.0015        0.0020      2.0
    rx_clk0  INVx3_ASAP7_75t_SL             2       0.0015        0.0000      0.0
    rx_clk0  INVx4_ASAP7_75t_SL             1       0.0009        0.0000      0.0
    rx_clk0  INVx1_ASAP7_75t_SL             2       0.0005        0.0000      0.0
    =======  =========================  =====  ===========  ============  =======

Lane of release 1.3 (lane-19, routed)
-------------------------------------

The routed lane of the release build (lane-19, ``make -j 2 signoff`` at
commit 8625607 on an empty build), with the flow's extracted parasitics,
at commit 7ccac44 of the script. Sign-off's power check read 22.263 mW on
the same database. The tool's lines::

    Database /var/cache/conilurus-build14/lane/results/asap7/enc_lane/base/6_final.odb, parasitics 6_final.spef, TT Liberty of every Vt flavour used, constraints/enc_lane.func.sdc, clocks propagated.
    Activity from /var/cache/power-breakdown/rel13_lane_final/sim/workload.saif: 7,889.9 ns of +test=workload on the database's netlist, 145978 of 145978 pins annotated (100.0%), bench passed after 8405 tx cycles.

    ===========================  ===========  ============  ==========  ========  =======
    group                        internal mW  switching mW  leakage mW  total mW  share %
    ===========================  ===========  ============  ==========  ========  =======
    clock buffers and inverters        2.254         1.554       0.026     3.834     17.2
    clock gates                        0.023         0.004       0.001     0.028      0.1
    flop clock pins                    3.234         0.000       0.000     3.234     14.5
    registers                          1.409         0.875       0.010     2.294     10.3
    combinational logic                5.607         4.084       0.039     9.731     43.7
    hold buffers                       0.035         0.029       0.000     0.064      0.3
    other repair buffers               1.100         1.975       0.019     3.093     13.9
    sum of the groups                 13.661         8.522       0.095    22.278    100.0
    report_power total                13.661         8.522       0.095    22.278    100.0
    ===========================  ===========  ============  ==========  ========  =======


By unit::

    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    unit                 flops  Q toggle  registers  clock pins  clock cells  logic  buffers  macros  leakage  total mW
    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    short FIR              975     0.349      0.873       1.215        0.000  6.128    1.741   0.000    0.021     9.979
    LMS                    813     0.266      0.605       1.024        0.000  2.514    0.834   0.000    0.031     5.008
    rx_clk tree              0         -      0.000       0.000        3.472  0.000    0.000   0.000    0.018     3.491
    decimator              206     0.235      0.138       0.188        0.001  0.430    0.191   0.000    0.003     0.950
    TX FIFO                708     0.079      0.237       0.212        0.009  0.263    0.177   0.000    0.003     0.900
    recombination          386     0.153      0.137       0.227        0.005  0.244    0.073   0.000    0.005     0.690
    tx_clk tree              0         -      0.000       0.000        0.336  0.000    0.000   0.000    0.007     0.344
    lane, own registers    104     0.447      0.143       0.128        0.000  0.009    0.052   0.000    0.000     0.333
    return FIFO            305     0.032      0.034       0.105        0.009  0.068    0.061   0.000    0.001     0.278
    symbol window          103     0.455      0.111       0.126        0.000  0.022    0.002   0.000    0.000     0.261
    lane registers         121     0.015      0.005       0.009        0.003  0.015    0.008   0.000    0.004     0.045
    ===================  =====  ========  =========  ==========  ===========  =====  =======  ======  =======  ========
    

Against lane-16, the flops' clock pins fell from 3.691 to 3.234 mW with the
new gates, and the recombination from 0.904 to 0.690 mW; the rx tree
(3.472 mW against 3.581 mW) stays the largest single unit after the short
FIR and the LMS, since the rx insertion bounds its leaf fan-out.
