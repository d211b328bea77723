Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the sign-off view of the flow: 5% derates, 10% on the
SRAMs, the locked uncertainties and ideal clocks before the tree. Hold with
ideal clocks is only a first look, since hold is repaired after the tree.
Overflow and DRC are blank until a run reaches global and detailed routing;
the DRC count of a stopped route is the router's last full iteration.
Area is the flow's design area (cells and macros).

========================  =====  =========  ============  =======  ===========  ========  =====  =========  ==============
Run                       Level  Stage      WNS func, ps  TNS, ps  Hold, ps     Overflow  DRC    Area, um2  Commit
========================  =====  =========  ============  =======  ===========  ========  =====  =========  ==============
bank_cts_trial            bank   tree       +1.4          0        repaired     .         .      .          before 7b784d5
bank_place_01             bank   placement  -57.3         -227.6   .            .         .      .          f75b804
top_place_01              top    placement  +52.1         0        +11          .         .      47,391     f75b804
bank_place_02             bank   placement  +36.5         0        -8.4         .         .      4,952      36b6d44
top_place_02              top    placement  +152.9        0        -13.7        .         .      .          2ef0f22
bank_route_01             bank   detailed   +0.03 (GR)    0        repaired     0         9,342  .          2bc9d0b
bank_route_02             bank   final      -26.2         -727     0 (flow)     0         0      5,346      ebb9317
bank_signoff_01           bank   sign-off   -11.5         -102.5   -2.9         0         0      5,346      bf080ff
top_cts_01                top    tree       -203 (tree)   .        stopped      .         .      .          42d54e2
top_cts_01 (55 um strip)  top    tree       -473 (tree)   .        .            .         .      .          0348c5c
top_place_03              top    global     -1.9 (GR)     .        repaired     0         .      .          0a6d040
bank_eco_01               bank   sign-off   +2.9          0        +6.1         0         0      .          a372248
top_route_01              top    sign-off   -0.9          -0.9     -10.5        0         0      .          4c52a17
bank_route_03             bank   sign-off   +21.3         0        +3.7         0         0      5,416      179b0a4
top_route_02              top    sign-off   -43.6         -58.6    -16.1        0         0      .          3c3a6a8
top_eco_01                top    sign-off   +8.8          0        -2.8         0         0      .          5fe5b4e
bank_route_04             bank   sign-off   +22.4         0        +9.4         0         0      .          f7a4b4d
top_route_03              top    detailed   -69.4 (flow)  -720.7   -6.4 (flow)  0         0      .          e4dfb08
top_eco_02                top    detailed   +10.2 (flow)  .        +5.0 (flow)  0         2,003  .          e4dfb08
top_eco_03                top    sign-off   +11.1         0        +1.8         0         0      .          f68f4ef
release_1_0               both   release    +11.1 (top)   0        +1.8 (top)   0         0      .          f68f4ef
top_eco_04                top    sign-off   +11.1         0        +1.8         0         0      .          2bd4798
release_1_0 (top_eco_04)  top    release    +11.1         0        +1.8         0         0      .          2bd4798
top_route_04              top    detailed   -9.1 (flow)   -9.1     -6.6 (flow)  0         0      .          273c0cc
top_eco_05                top    ECO route  +7.5 (flow)   0        +3.1 (flow)  0         0      .          b1b97b2
top_eco_05 (sign-off)     top    sign-off   +11.5         0        +3.1         0         0      .          a087164
top_eco_06                top    ECO route  +7.8 (flow)   0        +3.4 (flow)  0         0      .          1a81a08
top_eco_06 (sign-off)     top    sign-off   +8.6          0        +3.4         0         0      .          1a81a08
release_1_1               top    release    +8.6          0        +3.4         0         0      .          1a81a08
top_views_01              top    views      .             .        .            .         .      .          df30a6a
clean_01 (bank)           bank   sign-off   +22.4         0        +9.4         0         0      .          92e4465
clean_01 (GR)             top    global     +4.6 (GR)     .        repaired     0         .      .          92e4465
clean_01 (route)          top    detailed   .             .        .            0         0      .          92e4465
clean_01 (ECO)            top    ECO route  +12.8 (flow)  0        +5.0 (flow)  0         0      .          92e4465
clean_01 (hold)           top    hold       +16.9 (flow)  0        +3.5 (flow)  0         0      .          92e4465
clean_01 (sign-off)       top    sign-off   +16.8         0        -4.8 shift   0         0      .          92e4465
clean_01 (fix)            top    fix route  +8.2 (fix)    0        +1.1 shift   0         0      .          24677a4
clean_01 (fix, sign-off)  top    sign-off   +8.2          0        +1.1 shift   0         0      .          24677a4
clean_02 (GR)             top    global     -3.7 (GR)     .        repaired     0         .      .          9fee477
clean_02 (route)          top    detailed   .             .        .            0         18,192 .          9fee477
clean_02 (GR, 2nd)        top    global     -4.9 (GR)     .        repaired     0         .      .          afc5fd4
clean_02 (route, 2nd)     top    detailed   .             .        .            0         0      .          afc5fd4
clean_02 (ECO)            top    ECO route  +10.4 (flow)  0        repaired     0         0      .          84588c2
clean_02 (hold)           top    hold       +21.5 (fix)   0        +3.0 shift   0         0      .          84588c2
clean_03 (GR)             top    global     -20.3 (GR)    .        repaired     0         .      .          0529d87
clean_03 (route)          top    detailed   .             .        .            0         0      .          0529d87
clean_03 (ECO repairs)    top    ECO        +10.3 (flow)  .        repaired     .         .      .          0529d87
clean_03 (closure ECO)    top    sign-off   +8.3          0        -6.6         0         0      .          1850274
clean_03 (hold trim)      top    sign-off   +17.1         0        +1.4         0         0      .          11547ab
grid_01                   top    floorplan  .             .        .            .         .      .          e832c04
edge_gaps_01 (route)      bank   detailed   .             .        .            .         0      .          b97172d
edge_gaps_02 (GR)         bank   global     -0.35 (GR)    .        .            0         .      .          24a8256
edge_gaps_02 (sign-off)   bank   sign-off   +24.2         0        +10.0        0         0      .          24a8256
========================  =====  =========  ============  =======  ===========  ========  =====  =========  ==============

The record of each run is in the file of its name.
