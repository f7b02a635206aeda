run,date,commit or netlist md5,stage reached,clk_core WNS ps,clk_core TNS ps,clk_sw WNS ps,hold WNS ps,overflow,DRC count,core area um2,placed instances,note
001a,2026-12-25,38bce172,clock tree,-97.5,,,-350.4,,,33885.3,,macro clock pins on register leaves; rclk of the ingress FIFO 407.6 ps late; slack before repair
001b,2026-12-25,38bce172,clock tree,,,,,,,33885.3,,own leaf buffer per macro clock pin; clk_core insertion 341.1 ps; TT clock slew 70.8 ps
001c,2026-12-25,38bce172,clock tree,-34.2,,,-290.2,,,33885.3,,port buffers on registers only and 50 ps slew aim; insertion 274.2 ps; skew 15.3 ps; TT slew 48.8 ps; slack before repair
002,2026-12-25,38bce172,detailed route,30.8,0.0,380.1,7.8,0,0,33885.3,73984,first routed layout; port buffers added at placement; two runs gave the same DEF
003,2026-12-25,6c16ea75,detailed route,36.6,0.0,356.5,1.6,0,0,30695.0,64851,smaller netlist (54,319 cells); full sign-off run on this layout
004,2026-12-25,6c16ea75,ECO on 003,36.8,0.0,356.5,9.5,,0,30695.0,65056,205 hold buffers at a 5 ps margin on extracted wires; 0 router violations
005,2026-12-25,00e915d9,ECO and GDS,43.5,0.0,331.9,8.6,0,0,30695.0,64684,whole flow by make with the ECO stage; 221 ECO hold buffers; views written
003s,2026-12-25,6c16ea75,sign-off of 003,44.0,,,-160.3,0,0,30695.0,64842,sign-off figures; hold fails in capture mode only (scan_in and scan_en); func FF hold +8.1 ps; shift FF hold +4.0 ps
005s,2026-12-25,00e915d9,sign-off timing of 005,49.7,,,7.9,0,0,30695.0,64684,slack and electrical pass in every mode and corner with the hold exceptions on the test ports
006s,2026-12-25,00e915d9,whole sign-off of 005,49.7,0.0,,7.9,0,0,30695.0,64675,26 checks pass; gatesim (testbench judged outputs before reset) and ir (VDD 7.58%, VSS 4.49%) fail
007,2026-12-25,00e915d9,power grid trial to ECO,31.2,0.0,303.0,9.3,0,0,30695.0,,M5/M6 at 5.4 um, M7 at 10.8 um, mesh at 5.4 um; sign-off drop VDD 1.56%, VSS 1.41% (--only power,ir)
008s,2026-12-25,00e915d9,whole sign-off from a clean checkout,40.4,0.0,,8.2,0,0,30695.0,64207,SIGNOFF PASS (28 checks); own checks pass; drop VDD 1.56% VSS 1.41%
009,2026-12-25,ac21dc5,release: whole sign-off with release bars from a clean checkout,40.4,0.0,,8.2,0,0,30695.0,64207,SIGNOFF PASS --release (29 checks incl. lock and record); nine own checks pass; every own check fails its bad case; same layout as 008
010a,2026-12-26,d8d3cb8 parent,ECO 1 stage (patch by simulated values),10.2,0.0,303.0,9.3,,0,30695.0,,310-cell patch; routed clean; sign-off slack and electrical passed; paired equivalence check: not equivalent (3 register inputs)
010b,2026-12-26,d8d3cb8 parent,ECO 1 stage (exact cones started at their registers),-206.0,-4502.1,,9.3,,4430,30695.0,,equivalent 1220-cell patch; router did not clear its violations; WNS after repair before routing
010c,2026-12-26,d8d3cb8,ECO 1 stage (exact cones spread along their paths),-243.3,-5478.7,302.8,9.3,,0,30695.0,,1051-cell patch; 1299 added 150 removed 0 resized 0 moved 2717 rerouted; routed netlist proved equal to the patched RTL; stage timing
010s,2026-12-26,4ddf197,sign-off of 010c (frozen slack electrical goals power ir),-213.5,-4098.0,,8.2,,0,30695.0,,frozen and electrical pass; setup fails in func and capture at SS (40 endpoints); goals fail: cells_added 1299 (max 1051) nets_rerouted 2775 (max 2002); power 89.8 mW; drop VDD 1.56% VSS 1.41%; eight own checks pass
011a,2026-12-26,72adc7b,ECO 1 stage (decode term at the opcode-2 net; clear at the D gates' early inputs; first form),7.2,0.0,303.0,9.3,,0,30695.0,64732,528-cell patch proved equal; 528 added 3 removed 2 resized (threshold) 0 moved 826 rerouted; no repair buffers; stage timing
011s,2026-12-26,72adc7b,whole sign-off of 011a,17.2,0.0,,8.2,,0,30695.0,64732,28 checks pass; goals fail on nets_rerouted 874 (max 829; 830 with the clock net: router neighbours); record has no figures yet; nine own checks pass incl. views
011b,2026-12-26,8773cdc,ECO 1 stage (patch's nets routed with every other net held; threshold swaps after the route),10.8,0.0,303.0,9.3,,0,30695.0,64732,528 added 3 removed 4 resized (threshold) 0 moved; no old net moved by the router; final.def md5 09dd17c0
011r,2026-12-26,8773cdc,whole sign-off of 011b with --record,19.4,0.0,,8.2,,0,30695.0,64732,SIGNOFF PASS (29 checks; record written: 19 figures of mirandela_pre_eco1); nets_rerouted 830 (max 830)
011,2026-12-26,ded9c2d,release 1.1: clean checkout; whole sign-off of both configurations with release bars,19.4,0.0,,8.2,,0,30695.0,64732,SIGNOFF PASS --release for mirandela_pre (29) and mirandela_pre_eco1 (30 incl. lock frozen goals record); nine own checks pass on both layouts; every own check fails its bad case; layouts a667f6e1 and 09dd17c0
012,2026-12-26,3ac78d6,power of release 1.1 in the traffic window (--only power),19.4,0.0,,8.2,,0,30695.0,64732,power 90.333 mW (cells 36.499 macros 53.834); bound for release 2.0: 81.2 mW
013a,2026-12-26,8336d3f,release 2.0 clock tree (gated nets given to the tree builder),-33.5,,,-276.6,,,30695.0,,a tree per gated net; gated registers 366 ps against 220 ps; slack before repair
013b,2026-12-26,8336d3f,release 2.0 clock tree (roots only; ICGx1),-212.1,,,-286.9,,,30695.0,,13176 sinks in one tree; skew 28.5 ps; register clock slew 250.8 ps at SS; slack before repair
013c,2026-12-26,7ae04d5,release 2.0 to GDS (gates sized by load after a first tree),26.5,0.0,261.6,9.6,0,0,30695.0,50267,final.def md5 a127a9c2; gates x1 393 x2 1310 x3 17 x4 17 x5 2; 6996 hold buffers
013,2026-12-26,7ae04d5,whole sign-off of 013c with --record,42.9,0.0,,8.9,,0,30695.0,50267,power 80.549 mW in the traffic window (goal 81.2); own checks pass with the router's extraction; views 93 items
014,2026-12-26,e2f1e8a,release 2.0: clean checkout; make signoff SIGNOFF_ARGS=--release for all three configurations,42.9,0.0,,8.9,,0,30695.0,50267,SIGNOFF PASS --release mirandela_pre (29) mirandela_pre_eco1 (30) mirandela_pre_lp (30 incl. lock frozen goals record); own checks pass on three layouts; abstracts equal; every case fails; layouts a667f6e1 09dd17c0 a127a9c2
015a,2026-12-26,cb466c6,spare trial: 4 groups on release 2.0's placement to GDS,,,,,,,30695.0,,structure design equiv rtl lvs pass after the tie-net name and the trial's chain hook were fixed
015b,2026-12-26,cb466c6,release 2.1 first layout (129 groups; chains by gate),87.1,0.0,281.3,9.9,0,,30695.0,,hold buffers 4602 (876 on scan inputs; 3284 in release 2.0); power 80.778 mW; spares measured apart (flops +0.179 mW)
015c,2026-12-26,ef737f2,release 2.1 layout (122 groups; sites clear of halos),33.6,0.0,280.6,9.6,0,,30695.0,,every cell within 1.8 um of its point; configuration unit moved into the egress channel (6 groups within 28 um)
015d,2026-12-26,720412f,release 2.1 layout (138 groups; two columns per channel) and whole sign-off with --record,54.3,0.0,,8.4,,0,30695.0,,final.def fd728cab; SIGNOFF FAIL on the power goal (81.439 mW); 379 clock buffers
015,2026-12-27,4e7817e,release 2.1 layout 015e (spare SI loops and supplies at their stage) and whole sign-off with --record,75.7,0.0,,9.2,,0,30695.0,50828,final.def 8d4f1e6b; SIGNOFF PASS 29 checks; power 81.137 mW (goal 81.2); hold buffers 5442 (1223 on scan inputs); own checks pass
016,2026-12-27,b0edcc0,release 2.1: clean checkout; make signoff SIGNOFF_ARGS=--release for all four configurations then the cases,75.7,0.0,,9.2,,0,30695.0,50828,SIGNOFF PASS --release mirandela_pre (29) eco1 (30) lp (30) spare (30 incl. frozen goals record); layouts a667f6e1 09dd17c0 a127a9c2 8d4f1e6b; own checks of all four pass; DRC draws 1-4 pass (0 violations); check-cases all fail as expected; 13681 s
017a,2026-12-27,fb2b03f,release 2.2 first layout (ECO 2 on release 2.1's spare grid) and whole sign-off,47.8,0.0,271.1,10.0,0,,30695.0,,router's figures; final.def b2be7738; the floorplan check's spares reach failed in CI (7 registers beyond 16 um); sign-off stopped after 15 checks had passed
017,2026-12-27,4888ed5,release 2.2 layout on its own spare grid and whole sign-off with --record,66.5,0.0,,9.4,,0,30695.0,49516,final.def 9fb2dd41; SIGNOFF PASS 29 checks; power 80.893 mW (goal 81.2); setup +66.5 ps; hold +27.6/+16.5/+9.4 ps
017b,2026-12-27,2cf8d64,release 2.2 whole sign-off again with --record after the test's second version (layout 9fb2dd41),66.5,0.0,,9.4,,0,30695.0,49516,SIGNOFF PASS 29 checks; same figures; mutants 29/30 all and 19/20 control (104 caught); CI clean clone alone 748 s
018a,2026-12-28,a62a9c9 with ECO 3 uncommitted,release 2.3 first layout (ECO 3 on release 2.2's stages and spare grid),37.0,0.0,266.9,9.6,0,,30695.0,,router's figures; the floorplan check's band item failed on the routed layout (u_egress/_0503_ adopted into a link fence); fence adoption then limited to new cells
018,2026-12-28,885d1de,release 2.3 layout and whole sign-off with --record,45.3,0.0,,9.3,,0,30695.0,49910,final.def eacfc724; SIGNOFF PASS 29 checks (2688 s beside a CI rehearsal); power 81.007 mW (goal 81.2); setup +45.3 ps; hold +27.8/+16.9/+9.3 ps; mutants 29/30 and 19/20
