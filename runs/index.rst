Runs
====

Every figure at placement uses placement parasitics and ideal clocks, the SRAMs' typical
views derated by 10%, and is an estimate. WNS and TNS are setup at the slow corner, hold
is the worst at the fast corner. Area is the standard-cell area, and utilization is that
area over the core less the macros, as placed. Records of the runs that decided something
are beside this table.

============  =======  =================  =======  ======  =======  =======  ========  ======  =======  ========  =====  =====  ======================================================
run           level    RTL                stage    WNS ps  TNS ns   hold ps  overflow  DRC     cells    area um2  util   SLVT   note
============  =======  =================  =======  ======  =======  =======  ========  ======  =======  ========  =====  =====  ======================================================
bank-p1       bank     90d134a            place    -886    n/a      n/a      n/a       n/a     77,535   n/a       59.3%  n/a    classify loop
release-p3    release  before a6c12b1     place    -91.3   -84      n/a      n/a       n/a     43,994   n/a       57.2%  28.4%  input fan-out
bank-p2       bank     ff31c3d            place    -662.5  -1222.3  +2.7     n/a       n/a     81,513   10,963    58.3%  15.9%  writer release decision, core 301.54 x 92.61 um
bank-tall-p1  bank     ff31c3d            place    -816.9  -1219.1  +5.8     n/a       n/a     80,324   10,893    57.9%  15.8%  core 216.43 x 129.60 um
release-p4    release  ff31c3d            place    -11.9   -1.7     +5.7     0.099     n/a     51,747   9,687     57.9%  22.3%  output ports only
top-p6        top      ff31c3d            place    -270.7  -73.4    -3.5     n/a       n/a     28,833   n/a       n/a    10.8%  ingress buffer, die 530.064 x 294.300 um
bank-p3       bank     efb59ae            place    -339.6  -777.8   -        n/a       n/a     83,848   11,239    59.1%  13.6%  writer rotation into compare
bank-p4       bank     f73595c            place    -134.5  -48.3    -4.2     n/a       n/a     77,589   10,579    58.3%  12.4%  stage 2, ports
bank-p5       bank     f7563f4            resized  -131    -90.0    n/a      n/a       n/a     n/a      n/a       n/a    n/a    port regions, DPL-0036
bank-p6       bank     878de40            resized  -29     -5.4     n/a      n/a       n/a     n/a      n/a       n/a    n/a    port regions, DPL-0036
bank-p7       bank     878de40            resized  -82.7   -10.4    n/a      n/a       n/a     n/a      n/a       n/a    n/a    no regions, ig_credit
top-p7        top      290428e            place    -210.3  -1.3     -3.0     n/a       n/a     n/a      n/a       n/a    n/a    ingress write stage
top-p9        top      290428e + ingress  place    -87.8   -4.1     -2.9     n/a       n/a     n/a      n/a       n/a    n/a    merged reset register
top-p10       top      ed4427c            place    -1.7    -0.002   -3.7     n/a       n/a     n/a      n/a       n/a    n/a    reset clones, repair after legalization
release-r1    release  ff31c3d            place    +0.7    0        -7.6     n/a       n/a     51,557   9,785     58.5%  22.1%  SDFHx4 port flops
release-r1    release  ff31c3d            CTS      -199.4  -2.1     -93.4    n/a       n/a     n/a      11,536    n/a    n/a    skew 397 ps, 10,809 hold buffers
release-r1    release  ff31c3d            GRT      n/a     n/a      n/a      57,885    n/a     n/a      n/a       n/a    n/a    stopped, north-south crossing (R14)
bank-p8       bank     0232863            place    -302.8  -467.8   +6.1     n/a       n/a     91,428   12,198    58.2%  8.7%   stage 2 after the merged function
bank-p9       bank     7e79f9e            place    -176.9  -330.4   -7.4     n/a       n/a     90,973   n/a       57.2%  10.4%  writer beat compares
bank-p10      bank     12a8d21            place    -124.1  -155.8   -7.3     n/a       n/a     89,316   n/a       57.2%  8.8%   writer half of the beat's cell
bank-p11      bank     37d80b9            place    -150.7  -252.8   -6.7     n/a       n/a     94,960   12,773    57.5%  12.1%  with CONFLICT, writer half of the beat's cell
release-r2    release  41f96c2            place    -34.3   -0.49    -7.8     n/a       n/a     52,804   9,917     59.3%  22.2%  chains by clock net
release-r2    release  41f96c2            CTS      -138.5  -16.8    -72.4    n/a       n/a     57,383   10,672    63.8%  20.7%  gates split, skew 71 ps, 2,614 hold buffers
release-r2    release  41f96c2            GRT      -114.3  -15.1    -81.7    0         n/a     57,383   10,672    63.8%  20.7%  vertical reserves M3 0.05, M5 0
release-r2    release  41f96c2            route    n/a     n/a      n/a      n/a       n/a     57,383   10,672    63.8%  20.7%  52,595 violations after the first iteration, stopped
bank-p12      bank     f2fcbc2            place    -35.6   -4.1     -7.4     n/a       n/a     92,966   12,593    57.0%  7.6%   output ports, classify stage 2
bank-p13      bank     6a2bf5a            place    -101.5  -22.2    -8.0     n/a       n/a     92,127   n/a       57.8%  9.0%   output ports, reverted
top-r1        top      12dbae5            place    +2.1    0        -128.3   n/a       n/a     24,568   4,041     16.8%  11.8%  views with planned insertion, die 545.616 x 302.940 um
top-r1        top      12dbae5            CTS      -44.1   -0.36    +8.4     n/a       n/a     31,002   n/a       19.9%  11.4%  clock pins 349 to 373 ps, 5,350 hold buffers
top-r1        top      12dbae5            GRT      n/a     n/a      n/a      197,046   n/a     n/a      n/a       n/a    n/a    stopped, spine, not converging
bank-r1       bank     41f96c2            place    -231.4  -439.3   -6.5     n/a       n/a     90,440   12,164    58.1%  8.2%   clean build of main
bank-r1       bank     41f96c2            CTS      -477.4  -627.1   -173.7   n/a       n/a     92,277   n/a       n/a    n/a    latency 449 to 553 ps, SRAMs to 682, no repair
bank-r1       bank     41f96c2            GRT      -726.9  -933.5   -204.3   0         n/a     92,277   n/a       n/a    n/a    M3 derated 15%, M5 and M6 10%, no repair
bank-r2       bank     c710dc7            place    -36.1   -5.7     -7.6     n/a       n/a     93,787   12,653    57.3%  7.6%   clean build of main
bank-r2       bank     c710dc7            GRT      -121.2  -104.3   -40.4    0         n/a     n/a      n/a       n/a    n/a    gates split, registers 346 to 452 ps, no repair
bank-r2       bank     c710dc7            route    -187.3  -110.0   n/a      n/a       6,397   n/a      n/a       n/a    8.2%   two router iterations, flow figure at finish
release-r3    release  c710dc7            place    -8.7    -0.02    -8.0     n/a       n/a     53,135   9,952     59.3%  21.8%  clean build of main, 305.10 um tall
release-r3    release  c710dc7            GRT      -167.2  -15.2    -107.7   0         n/a     n/a      n/a       n/a    n/a    registers 328 to 469 ps, no repair
release-r3    release  c710dc7            route    n/a     n/a      n/a      n/a       28,240  n/a      n/a       n/a    n/a    two router iterations
top-r2        top      c710dc7            place    +0.5    0        -46.9    n/a       n/a     29,514   4,192     17.3%  12.7%  ingress in the margins, die 553.392 x 307.260 um
top-r2        top      c710dc7            CTS      -237.2  -25.3    -117.9   n/a       n/a     n/a      n/a       n/a    n/a    5,741 hold buffers
top-r2        top      c710dc7            GRT      n/a     n/a      n/a      61,411    n/a     n/a      n/a       n/a    n/a    M7 over the partitions, overflow accepted
top-r2        top      c710dc7            route    n/a     n/a      n/a      n/a       100687  36,275   n/a       n/a    12.7%  two router iterations, most violations over the release
top-c1        top      c710dc7            CTS      -162.1  -7.9     -116.9   n/a       n/a     n/a      n/a       n/a    n/a    top-r2 placement, repair_design after the tree
release-r4    release  c710dc7            place    -26.3   -0.11    -7.8     n/a       n/a     53,457   9,962     59.3%  21.9%  arrays mapped to registers before synthesis
release-r4    release  c710dc7            CTS      -119.6  -12.1    n/a      n/a       n/a     n/a      n/a       n/a    n/a    3,056 hold buffers
release-r4    release  c710dc7            route    n/a     n/a      n/a      0         30,346  58,505   n/a       n/a    20.2%  two router iterations
bank-r3       bank     c710dc7            route    -195.9  -115.3   n/a      n/a       43      98,391   n/a       n/a    8.2%   bank-r2 global route, 20 router iterations
top-r3        top      c710dc7            place    +0.6    0        -48.2    n/a       n/a     29,515   4,192     17.3%  12.7%  release grid joined, bank-r4 and release-r5 views
top-r3        top      c710dc7            CTS      -144.0  -18.1    -117.3   n/a       n/a     n/a      n/a       n/a    n/a    7,377 hold buffers
top-r3        top      c710dc7            GRT      n/a     n/a      n/a      55,097    n/a     n/a      n/a       n/a    n/a    overflow accepted, most over the release, stopped
bank-r4       bank     c710dc7            place    -36.1   -5.7     -7.6     n/a       n/a     93,787   12,653    57.3%  7.6%   clean build of main, as bank-r2
bank-r4       bank     c710dc7            route    -195.9  -115.3   n/a      0         43      98,391   n/a       n/a    8.2%   20 router iterations, LVS clean
release-r5    release  c710dc7            place    -28.9   -0.08    -8.0     n/a       n/a     53,626   9,981     59.4%  21.8%  M5 straps 1.65 um from the edges
release-r5    release  c710dc7            CTS      -125.4  -12.2    -96.8    n/a       n/a     n/a      n/a       n/a    n/a    2,783 hold buffers
release-r5    release  c710dc7            route    -375.1  -77.1    n/a      0         14,693  58,426   n/a       n/a    20.4%  eight router iterations, 304 LVS shorts
top-r4        top      c710dc7            place    -0.3    0        -47.1    n/a       n/a     29,512   4,192     17.3%  12.5%  routed views of bank-r4 and release-r5
top-r4        top      c710dc7            CTS      -112.7  -1.4     -106.3   n/a       n/a     n/a      n/a       n/a    n/a    release inputs out of hold repair, 4,579 hold buffers
top-r4        top      c710dc7            GRT      n/a     n/a      n/a      20,706    n/a     n/a      n/a       n/a    n/a    none over the release, most over the west bank ends
top-r4        top      c710dc7            route    n/a     n/a      n/a      n/a       26,692  36,837   n/a       n/a    12.1%  two router iterations, finished, not signed off
top-r5        top      c710dc7            CTS      -112.5  -1.9     -106.3   n/a       n/a     n/a      n/a       n/a    n/a    top-r4 placement, HB4xp67 for hold, 2,269 hold buffers
top-r5        top      c710dc7            GRT      n/a     n/a      n/a      20,613    n/a     n/a      n/a       n/a    n/a    overflow accepted, the spine's west end
top-r5        top      c710dc7            route    -485.6  n/a      n/a      n/a       7,469   34,527   n/a       n/a    12.9%  five router iterations, sign-off recorded without LVS
bank-r4e      bank     c710dc7            route    -197.3  n/a      -54.0    0         0       98,391   n/a       n/a    8.2%   clock-wire ECO on bank-r4: routing, DRC, LVS pass
release-r6    release  c710dc7            place    +1.4    n/a      n/a      n/a       n/a     53,436   9,978     59.4%  n/a    state RAMs in the east corners
release-r6    release  c710dc7            CTS      -113.8  -12.0    -85.7    n/a       n/a     n/a      n/a       n/a    n/a    2,380 hold buffers
release-r6    release  c710dc7            GRT      n/a     n/a      n/a      0         n/a     n/a      n/a       n/a    n/a    the bank's reserves (release-r5's: 10,020)
release-r6    release  c710dc7            route    -135.9  -38.9    n/a      n/a       0       n/a      n/a       n/a    n/a    14 router iterations, LVS clean, M6.W.3: 2 markers
top-r5e       top      c710dc7            route    -485.6  n/a      -124.6   n/a       7,469   34,527   n/a       n/a    12.9%  top-r5 on bank-r4e, whole sign-off run with LVS
bank-r5       bank     c710dc7            place    -36.1   -5.7     -7.6     n/a       n/a     93,787   12,653    57.3%  n/a    clean build of e6e8780 on a new machine, as bank-r4
bank-r5       bank     c710dc7            route    -208.5  -112.4   -52.7    0         16      98,391   n/a       n/a    8.2%   18 router iterations; routing, DRC, LVS pass, no ECO
release-r7    release  c710dc7            place    +1.4    0        -7.8     n/a       n/a     53,436   9,978     59.4%  n/a    clean build of e6e8780, as release-r6
release-r7    release  c710dc7            route    -135.9  -38.9    -65.7    0         0       57,769   n/a       n/a    20.2%  as release-r6; routing, DRC, LVS pass
top-r7        top      c710dc7            place    -0.4    -0.0004  n/a      n/a       n/a     n/a      n/a       n/a    n/a    routed views of bank-r5 and release-r7
top-r7        top      c710dc7            GRT      n/a     n/a      n/a      20,184    n/a     n/a      n/a       n/a    n/a    overflow accepted, 16,884 on M6
top-r7        top      c710dc7            route    -338.6  n/a      -122.5   n/a       6,899   35,275   n/a       n/a    12.8%  five router iterations, LVS 68 shorts
clock-c1      bank     c710dc7            place    -43.4   -2.69    -7.3     n/a       n/a     93,715   12,656    48.3%  7.9%   outline at 0.438 of the synthesized cells
clock-c1      bank     c710dc7            CTS      n/a     n/a      n/a      n/a       n/a     98,050   13,326    50.8%  n/a    RVT tree, registers 315 to 440 ps, 2,721 hold buffers
clock-c1      release  c710dc7            place    +1.7    0        -8.0     n/a       n/a     53,830   10,002    49.3%  21.2%  outline at 0.446 of the synthesized cells
clock-c1      release  c710dc7            CTS      n/a     n/a      n/a      n/a       n/a     58,273   10,748    52.9%  n/a    RVT tree, registers 308 to 380 ps, 2,485 hold buffers
clock-c2      release  c710dc7            CTS      n/a     n/a      n/a      n/a       n/a     58,894   10,882    53.6%  n/a    LVT tree, registers 266 to 306 ps, 2,703 hold buffers
clock-c2      bank     c710dc7            CTS      n/a     n/a      n/a      n/a       n/a     96,734   13,311    50.8%  n/a    LVT tree, registers 245 to 342 ps, 1,039 hold buffers
clock-c2      release  c710dc7            place    +0.5    0        -7.7     n/a       n/a     53,791   10,004    48.6%  21.3%  outline at 0.439 of the synthesized cells
clock-c2      release  c710dc7            CTS      n/a     n/a      n/a      n/a       n/a     59,002   10,889    52.9%  n/a    LVT tree, registers 263 to 311 ps, 2,869 hold buffers
bank-p13      bank     d827c63            place    -141.7  -122.1   -7.8     n/a       n/a     110,772  15,602    49.6%  7.5%   run1: feedthrough ports at 820 ps outside, budgets split after it
release-p5    release  d827c63            place    -1.1    -0.003   -7.7     n/a       n/a     60,888   11,343    48.9%  20.4%  run1: outline at 0.446
top-p11       top      d827c63            GRT      -42.6   -0.27    +4.1     0         n/a     n/a      n/a       n/a    18.1%  run1 views; designed trunk, pins 237-255 ps, top flops 534-583 ps
bank-r6       bank     d827c63            place    -63.0   -6.43    -2.9     n/a       n/a     110,821  15,488    49.2%  9.2%   run2: outbound pins at the north end
bank-r6       bank     d827c63            GRT      n/a     n/a      n/a      1,369     n/a     n/a      n/a       n/a    n/a    five iterations; flow's own GRT stalled over 50 min, stopped
release-r8    release  d827c63            place    +1.2    0        -7.8     n/a       n/a     61,099   11,367    48.4%  20.3%  run2: inputs at the north and south ends
release-r8    release  d827c63            route    -103.9  n/a      -24.7    0         0       n/a      12,391    52.8%  n/a    sign-off not recorded: 23 passed, clocks 241-299 ps
bank-r7       bank     d827c63            place    -93.0   -72.2    -6.1     n/a       n/a     115,416  15,978    50.8%  n/a    run3: outbound pins below the SRAM row
release-r9    release  d827c63            place    -61.1   -1.23    -8.0     n/a       n/a     61,223   11,395    48.5%  n/a    run3: inputs beside the spine
bank-r6       bank     d827c63            place    n/a     n/a      n/a      964       n/a     n/a      n/a       n/a    n/a    global route of the placement, five iterations, over the data SRAMs
bank-r7       bank     d827c63            place    n/a     n/a      n/a      2,128     n/a     n/a      n/a       n/a    n/a    the same, 2,076 in the south-west 40 um; pins reverted, run stopped
bank-r8       bank     d827c63            place    -73.3   -43.5    n/a      52        n/a     n/a      n/a       n/a    n/a    data RAMs paired by word half; five iterations
bank-r8       bank     d827c63            CTS      -90.6   n/a      -25.8    n/a       n/a     n/a      n/a       n/a    n/a    2,781 hold buffers
bank-r8       bank     d827c63            GRT      -308.1  n/a      -83.3    0         n/a     n/a      n/a       n/a    n/a    16 iterations; writer nets under the RAM wall; stopped
release-r10   release  d827c63            CTS      +0.5    n/a      -15.2    n/a       n/a     n/a      n/a       n/a    n/a    die-facing budgets; 4,945 hold buffers
release-r10   release  d827c63            GRT      -83.7   n/a      -15.4    0         n/a     n/a      n/a       n/a    n/a    after the hook's hold repair; stopped in route
bank-r9       bank     d827c63            place    -112.8  -100.0   n/a      0         n/a     n/a      n/a       n/a    n/a    outbound groups below the SRAM row; five iterations
bank-r9       bank     d827c63            GRT      -218.0  n/a      -35.0    0         n/a     n/a      n/a       n/a    n/a    eight iterations; writer compare into reader task gates
bank-r9       bank     d827c63            route    -237.3  -360.5   -38.3    0         7       n/a      n/a       n/a    n/a    run without the repair hook; flow's final report
release-r11   release  d827c63            GRT      +0.4    n/a      -14.7    0         n/a     n/a      n/a       n/a    n/a    inputs at the moved bank pins; after the hook
release-r11   release  d827c63            route    -31.5   n/a      -19.9    0         1,540   n/a      12,603    n/a    n/a    sign-off FAIL: routing, DRC, LVS in the input pin field
top-p12       top      d827c63            GRT      -48.9   -0.25    -44.7    0         n/a     n/a      n/a       n/a    n/a    tree-step views of bank-r9 and release-r11
bank-r10      bank     b636d7d            place    -124.5  -76.2    +7.2     n/a       n/a     111,346  15,421    49.0%  n/a    compare flag registered
bank-r10      bank     b636d7d            CTS      -167.7  n/a      -17.4    n/a       n/a     n/a      n/a       n/a    n/a    reader task gates worst; stopped
release-r12   release  b636d7d            place    +4.8    0        +3.0     n/a       n/a     59,740   11,210    47.7%  20.7%  pin fields held to 50% in global placement
release-r12   release  b636d7d            GRT      n/a     n/a      -15.2    0         n/a     n/a      n/a       n/a    n/a    hold repair capped on a scan input (RSZ-0060); stopped
bank-r11      bank     52b3b5a            place    -61.2   -15.8    +7.1     n/a       n/a     112,212  15,575    49.1%  8.2%   writer's task registered into the reader
bank-r11      bank     52b3b5a            GRT      -201.5  n/a      -16.8    0         n/a     n/a      n/a       n/a    n/a    task gates through the reader's pop; stopped in route
release-r13   release  1998c00            place    +6.6    0        +3.7     n/a       n/a     59,673   11,207    47.7%  n/a    scan ports at 600 ps outside
release-r13   release  1998c00            route    -31.6   -0.60    -15.8    0         0       70,385   12,545    n/a    n/a    sign-off: routing, DRC, LVS, clocks pass; reset fanout
bank-r12      bank     ca893ec            place    -143.0  -120.3   +7.1     n/a       n/a     112,424  15,554    49.3%  7.9%   current task flag; 5 threads, placement differs
release-r14   release  323f91b            route    -25.8   -0.11    +1.6     0         0       69,180   12,462    n/a    18.0%  sign-off: reset copies; hold met; routing, DRC, LVS pass
bank-r13      bank     323f91b            place    -83.0   -40.2    n/a      n/a       n/a     n/a      n/a       n/a    n/a    mended writer, classify, input; 8 threads
bank-r13      bank     323f91b            route    -185.6  -126.4   +1.7     0         42      124,809  17,568    n/a    8.9%   sign-off: 12 shorts to VSS at west pins; rtl check fails
top-r8        top      323f91b            route    -22.5   -0.04    -14.9    0         18      4,039    527       n/a    14.6%  routed views of bank-r13 and release-r14; clock rule kept
release-r15   release  79c9d8e            place    +5.1    0        +3.1     n/a       n/a     67,747   12,838    47.7%  18.2%  12-entry state queue, run start ahead of one write
release-r15   release  79c9d8e            route    -11.6   -0.06    +12.6    0         0       82,485   14,592    n/a    15.3%  sign-off after the Vt ECO; routing, DRC, LVS pass
bank-r14      bank     79c9d8e            place    -106.0  -33.8    +6.9     n/a       n/a     120,002  16,574    48.9%  7.9%   credit counters 4 bits; 8 threads
bank-r14      bank     79c9d8e            route    -116.2  -36.5    -0.8     0         503     126,509  17,705    n/a    12.4%  sign-off after the Vt ECO (-198.4 before); 1 LVS short
top-r9        top      79c9d8e            route    -89.5   -0.29    met      582       314     3,952    524       n/a    14.0%  views of bank-r14 and release-r15; M6 overflow west strip
bank-r15      bank     1a6da2c            place    -77.3   -29.6    +7.2     n/a       n/a     118,093  16,435    48.9%  7.7%   no cell charged without new bytes; straps centred; 12 threads
bank-r15      bank     1a6da2c            route    -90.7   -14.7    +7.4     0         0       123,539  17,441    n/a    11.4%  sign-off after the Vt ECO (-188.0 before); LVS and DRC pass
top-r10       top      1a6da2c            route    -46.7   -0.22    +14.2    1,391     0       4,013    527       n/a    14.0%  west strip 11.664 um, west edges on the router's cells
============  =======  =================  =======  ======  =======  =======  ========  ======  =======  ========  =====  =====  ======================================================

The overflow of release-p4 is the routability estimate of global placement; that of
release-r1 is the global router's at its fifth congestion iteration, that of release-r2
its final count. bank-p5 to bank-p7 were read after timing repair and before legalization,
so they are estimates of an unlegal placement. The RTL column of top-p10 and release-r1
names the commit that holds the flow and RTL the run used. Only release-r2 has reached
detailed routing, and it was stopped there. bank-r1 had no timing repair after placement,
and its global route overflowed (6,309 at the fifth iteration) until M3, M5 and M6 were
derated less. Its detailed route did not finish before that session ended. bank-r2,
release-r3 and top-r2 are the first full pass: every level through detailed route (two
iterations) to GDS, with overflow accepted at the top. Their route rows give the flow's
figures at finish, and the sign-off runs are in their records. release-r4 repeats the release on
the same RTL and plan with its small arrays mapped to registers before synthesis. top-c1
is a trial of the top's tree step on the placement of top-r2, not taken further. The DRC
column of a route row is the detailed router's count after its last iteration. bank-r3
routes bank-r2's global route again with up to 20 router iterations and trims the M5
strap stubs; its sign-off run was cut off with its machine (see its record). top-r3 places the top again on the
clock-tree views of bank-r4 and release-r5, with the release's supply joined to the top's
grid, and stops at global route. bank-r4 and release-r5 are clean builds of main with
the router's own iteration limits; the release's M5 straps stand 1.65 um in from its edges. top-r4 places the top on the
partitions' routed views and leaves the release's east and north inputs out of hold repair;
it was routed with two router iterations and finished, but not signed off. top-r5 repeats
top-r4's tree step with a delay cell for hold repair and routes with five iterations; its
sign-off run leaves out LVS, which outgrows the machine (see its record). bank-r4e is bank-r4 after a scripted ECO that
reroutes its clock trunk nets at the minimum width on M5; its hold column is sign-off's fast
corner. release-r6 moves the state RAMs into the east corners and routes with the bank's
global-route reserves. top-r5e is top-r5's layout merged on bank-r4e's GDS, with the first
whole sign-off run of the top, LVS included. bank-r5 and release-r7 are clean builds of commit e6e8780 on a new
machine, with the clock trunk rule at the minimum width on M6; both pass routing, DRC and
LVS in their recorded sign-off runs. top-r6 was built on their clock-tree views while they
routed, failed sign-off's macro check on the views' changed obstructions, and was set aside
unrecorded (see its record). top-r7 is the top built, as make signoff builds it, on the
routed views of bank-r5 and release-r7, with its whole sign-off run. clock-c1 and clock-c2 build both
partitions through the clock tree at outlines planned for the routed targets of 51% and 53%;
their CTS rows give the cells after the tree step, taps and fill aside, and the insertion
of every flop and SRAM at the slow corner with placement parasitics, and no slack, which
was not reported after the tree.
