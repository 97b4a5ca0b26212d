slice-grt-4
===========

The top through global routing on the timing views of
``partition-route-4``, on 8 threads, run stage by stage outside make into
its own folder, to see the wrap link with the new ring budgets and the
repeaters clear of the hop wires. It was not routed further.

=================================  ====================  ====================
figure                             slice-route-3         this run
=================================  ====================  ====================
placed setup WNS                   +25.1 ps              +41.3 ps
register latency after the tree    478.4 to 573.7 ps     477.1 to 588.0 ps
global-route overflow              0                     0 (M2 to M7 at 14.3%)
setup WNS at global route          -380.7 ps             -168.8 ps (after
                                                         repair)
=================================  ====================  ====================

The worst path, on the global route's parasitics, runs from P0 to P3::

    279.0  279.0   clock network delay (propagated)
    486.1  765.1 v u_partition_0/ring_prev_wb_data[68] (stc_partition)
    220.3  985.3 v ring_wb_data_68_repeater_1/Y (BUFx6f_ASAP7_75t_L)
    183.9 1169.2 v ring_wb_data_68_repeater_2/Y (BUFx6f_ASAP7_75t_L)
    158.1 1327.3 v ring_wb_data_68_repeater_3/Y (BUFx6f_ASAP7_75t_L)
    117.2 1444.5 v u_partition_3/ring_next_wb_data[68] (stc_partition)
    214.1 1103.0   clock network delay (propagated)
    180.0 1266.6   library setup time
           -177.9   slack (VIOLATED)

Three parts miss their share. The stages take 117 to 220 ps with their
repeaters, against 55 to 62 ps a stage on M6 in the repeater study: most
stages still leave M6 and M7 (the study on the previous views found 861 of
1,040 stages with more than 20 um on M2 to M5; specification, section Top
routing). P3's view asks for the data 180 ps before its clock pin's edge,
because the boundary registers carry two hold buffers ahead of their input
buffer and are clocked early at SS (``partition-route-4``). P0's clock pin
is reached 65 ps after P3's. The ring output arc (486 ps from the clock pin)
is about 175 ps after the partition's mean register clock arrival
(311.7 ps after its tree), within its 250 ps sender budget.

Not run: detailed routing, sign-off and flat timing of this top.
