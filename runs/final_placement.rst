Final revision: synthesis, placement, clock tree and global route in the base outline
=====================================================================================

The final revision (path recycling) was built from its patches by ``make final-place THREADS=4`` at commit a15e064: the base RTL with eco/recycling_rtl.patch applied, synthesized by the same configuration, then floorplan, pins, power grid, scan replacement and placement by the base revision's scripts into build/final/rqpg. A first attempt placed the base netlist by mistake, because the base revision's netlist path reached the stage scripts through the environment; make now passes the final revision's own netlist.

Results
-------

==========================================  ===============  ===============
figure                                      base             final
==========================================  ===============  ===============
cells after synthesis                       68,057           73,596 (+8.1%)
flops after synthesis                       15,089           16,618
clock gates after synthesis                 164              420
scan flops on chains                        15,081           16,610
cell area, placed (um2)                     11,190           12,237
utilization (design review R11 basis)       44.07%           46.41%
placed setup slack at SS, ideal clocks      +124.0 ps        -9.0 ps
placed hold slack at FF, ideal clocks       +0.3 ps          +0.3 ps
path-select loop, cycle 1 (headroom)        +213.2 ps        +150.0 ps
path-select loop, cycle 1 (eligibility)     +748.0 ps        +723.2 ps
path-select loop, cycle 2                   +250.1 ps        +249.2 ps
==========================================  ===============  ===============

Both columns are the placed databases of this session's scripts (density 0.45), the base one built with 8 threads and the final one with 4. The loop figures come from a short script that reports the worst path into the cycle-2 headroom and eligibility registers and from those registers into the cycle-3 registers.

The floorplan check passed on the final revision's placement: the same core and die, the same macro places and orientations, the 1,353 south and 116 east pins in order on their layers, every scan flop on a chain of one clock, and utilization at or under its ceiling of 48%.

The recycling logic enters the loop only as the mark term on the eligibility registers, which keeps 723 ps of slack. Cycle 1's worst path now starts at the chosen-path register and runs through the forwarding of the previous segment's sent, 63 ps tighter than the base's worst path from the bank read data.

The setup misses at placement lie on the register bridge's crossings (u_reg_bridge.answer_data to reg_rdata and request fields to core_addr, under the 1,111 ps bound of the crossing constraint) and on the write-port pins of path bank 1, 15 endpoints in all, -29.3 ps in total. Placement repairs only slew and capacitance, and the clock-tree stage repairs setup.

Clock tree and global route
---------------------------

``make final-route-global THREADS=4`` then ran the base revision's clock-tree and routing stages on that placement.

==========================================  ===============  ===============
figure                                      base (8 threads) final (4 threads)
==========================================  ===============  ===============
clock latency at SS (ps)                    408 to 504       427 to 567
skew at SS (ps)                             96.5             140.4
port register offset, SS / FF (ps)          19.3 / 16.5      19.3 / 13.2
hold buffers at the clock tree              1,766            1,901
setup / hold after the tree (ps)            +0.1 / +4.4      +0.2 / +4.4
hold misses at global route                 173              104
hold buffers at global route                460              321
setup / hold after global route (ps)        -2.2 / +4.7      -11.2 / +5.0
global-route overflow                       0                0
==========================================  ===============  ===============

The final revision's tree is about 60 ps longer at its latest registers. It has 420 clock gates against 164, one for each slot's row of marks and of path enables, and its balancing still added 17 delay buffers in the sixth and last round, so it did not settle. The port registers stay within 19.3 ps of the mean. Setup at global route is within the 5% floor at which the routing stage starts detailed routing.

Clock tree and global route with 8 threads
------------------------------------------

``make final-route`` (eco/final.mk) at commit 452fd99 built the clock tree and global route again with the 8 threads of the base revision's stamps, and gave the same figures as the 4-thread run above, clock report and hold buffer counts included: skew 140.4 ps at SS, 1,901 hold buffers at the tree, 321 at global route, setup -11.2 ps and hold +5.0 ps at global route, no overflow.

Its detailed route was stopped by hand after 1 hour 51 minutes, 60% into the second pass (37,599 violations after the first pass in 50 minutes, 22,155 at that point, peak 39.8 GB), to give the machine to the base revision's ECO stage (:doc:`eco_fourth`). The two detailed routes cannot run side by side in 47 GB, and at that pace the route needed about two more hours, which left no time for the base revision's ECO rounds in the same session. The first pass was close to the base revision's (37,537 violations in 41 minutes).

Not run
-------

The final revision has not been routed in detail, and has had no ECO or sign-off run. Its recycling tests on the RTL are reported with the final revision's bench.
