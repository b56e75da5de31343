======
eco-02
======

Tries at the 43 corner spacings that the ECO's routing round left in route-05's final database
(runs/route-05.rst), each on route-05's database after the repair rounds (eco_ss.odb, RTL of
commit e614b5c, flow of commit 20bc1e9, ECO of commit 2d58d29). They ran beside the release run,
so their times are longer than on an idle machine. None of them changed the committed flow, and
the corner spacings stay open in signoff/pending.

Where the router misses them
============================

The routing round routes the 70 changed nets in a scratch block in which every other net is a
special net with its wires as special shapes. The router's own check (``drt::check_drc``) on the
routed scratch block, over 84 to 108 um by 70 to 95 um, read 2 markers (a minimum width and an
end-of-line keep-out on net15316) and none of the 23 corner spacings that signoff's routing reads
in that box. The same check on the ECO's routed block, where every net is a regular net, read
them all. So the router counts corner spacing between regular wires but not between a regular
wire and a special shape, and it placed new line ends diagonally next to held ones.

On the global-route gcells (0.57 um) the check reads a wire that runs along a gcell edge as line
ends of its own: 520 markers in the ECO's routed block, 94 of them between two nets. On gcells
of seven rows (1.89 um) it read 104, of which 44 lie between two nets (43 corner spacings, the
same as signoff's, and one end-of-line keep-out on M3 at 122.2 um, 38.0 um). The markers of one
net lie on gcell edges (y = 38.0 um).

Routing in place with the held nets set don't-touch
===================================================

Every routed net was set don't-touch with its guides removed, and the 70 changed nets kept their
guides, in the routed block itself (8 threads, ``detailed_route -droute_end_iter 12``). The guide
query held only the changed nets (401 guides on M2), but the first pass still walked the whole
die::

    Completing 10% with 0 violations.   elapsed time = 00:01:45, memory = 10221.26 (MB).
    Completing 20% with 0 violations.   elapsed time = 00:06:07, memory = 16343.87 (MB).
    Completing 30% with 627 violations. elapsed time = 00:09:56, memory = 19015.84 (MB).
    [ERROR DRT-1231] Pin u_drain.fifo\[0\]\[1241\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_drain.fifo\[0\]\[393\]$_DFFE_PP_/SE does not have access point

The router stopped on pins of held nets in the drain's FIFO, where the held wires leave no access
point that pin access can find on a routed block.

Checking in the block and blocking the spots
============================================

The round was given passes: copy the scratch wires back, run the router's check on seven-row
gcells over the routed nets' guides in the block, and turn each marker between two nets into a
routing obstruction 10 nm around it in the next scratch block (or route both nets again where
neither was routed), up to four passes. Pass 1 gave route-05's result and found its 43 corner
spacings plus two markers that signoff does not read::

    eco route: pass 1, 45 markers between two nets and 13 of one net in this block around the routed nets
    eco route: Corner Spacing on M3 at 51.4260 101.3090 (_40367_ bist_active), blocked in the next scratch block
    ...
    eco route: Corner Spacing on M5 at 123.0480 59.3070, routed again: net10614 net10901
    eco route: Lef58EolKeepOut on M2 at 128.2990 84.8700, routed again: _27973_ _37816_

In pass 2 the scratch router could not route beside the 43 obstructions: 7 markers after twelve
passes, 4 after twelve more with three held nets released, and in the third round 506 markers
after its first pass and 6 after five (4 end-of-line keep-outs and a spacing on M2, a spacing on
M3), where it was stopped after 1 h 25 min on 6 threads. An obstruction next to a changed cell's
pin leaves the new wire no legal way into the pin.

Checking in the block and routing the held nets again
=====================================================

The same passes, with the held net of each marker routed again beside the new one (so that the
scratch router sees both as regular wires) and an obstruction only where the held net is a clock
or port net (7 of the 45), on 10 threads. In pass 2 the scratch block routed 112 nets, and 9
markers stood after twelve router passes between the released nets and the next held ones; the
round released three more held nets (_32037_, _32304_, _31914_) and routed 115 nets again, to 0
markers in the scratch block (710 after its first pass). The check in the block then read as many
as before::

    eco route: pass 1, 45 markers between two nets and 13 of one net in this block around the routed nets
    eco route: pass 2, 46 markers between two nets and 14 of one net in this block around the routed nets

Each released net brings new line ends beside other held wires, so the markers move outwards
and do not fall. The run was stopped there, after 1 h on 10 threads.
