====
Runs
====

Every run that decided something, newest last. Slack is setup at SS unless
marked, in ps. Hold is at FF. Overflow is the global router's total. Area is
the cell area in um2 (at the top, macros included, except in sign-off rows,
which give sign-off's area of the standard cells). In the DRC column,
"stop" is a check stopped before its end and "n/f" one not finished when
the row was written.

===========================  =========  ===========  ======  ========  =========  ========  =====  =======  =================================
run                          level      stage        WNS     TNS       hold WNS   overflow  DRC    area     record
===========================  =========  ===========  ======  ========  =========  ========  =====  =======  =================================
tile trials (six)            ofw_tile   synthesis    -191..  see rec.  not run    not run   n/a    2,286..  tile_synthesis_trials.rst
                                                     +138                                          2,642
tile dx16                    ofw_tile   placement    +56.1   0         not run    not run   n/a    2,387    tile_synthesis_trials.rst
tile dx20                    ofw_tile   placement    +14.6   0         not run    not run   n/a    3,000    tile_placement_dx20.rst
top dx20                     ofw_top    placement    +28.3   0         not run    not run   n/a    64,314   top_placement_dx20.rst
top dx20, first              ofw_top    global rte   n/a     n/a       not run    0         n/a    64,314   top_placement_dx20.rst
top dx20, views corrected    ofw_top    global rte   -42     -42       not run    362       n/a    64,314   top_placement_dx20.rst
tile dx20                    ofw_tile   final        +30.1   0         +6.4       0         0      3,204    tile_route_dx20.rst
mutants                      ofw_top    RTL          n/a     n/a       n/a        n/a       n/a    n/a      mutants_first.rst
tile dx20, hold 25           ofw_tile   final        +6.7    0         +18.6      0         0      3,349    tile_route_dx20.rst
tile dx20, hold 25           ofw_tile   sign-off     +34.6   0         +19.2      0         0      3,349    tile_route_dx20.rst
top trial, channel 27 um     ofw_top    global rte   +51.9   0         not run    0         n/a    64,330   top_trial_channel_and_tree.rst
top trial, own SRAM buffers  ofw_top    tree         -95.8   -95.8     -73.9      n/a       n/a    n/a      top_trial_channel_and_tree.rst
flat timing, development     both       placed       +47.1   0         -6.0       n/a       n/a    n/a      flat_timing.rst
top dx20, channel 27 um      ofw_top    tree         +13.9   0         +13.4      n/a       n/a    n/a      top_route_dx20.rst
top dx20, channel 27 um      ofw_top    global rte   +10.0   0         +17.2      0         n/a    n/a      top_route_dx20.rst
top dx20, channel 27 um      ofw_top    final        +35.8   0         -4.4       0         0      65,558   top_route_dx20.rst
top dx20, channel 27 um      ofw_top    sign-off     +54.3   0         -5.1       0         0      65,558   top_route_dx20.rst
top ECO, stopped             ofw_top    ECO route    n/a     n/a       n/a        n/a       689    n/a      top_route_dx20.rst
flat timing, routed          both       final        +39.6   0         -15.1      n/a       n/a    n/a      flat_timing.rst
top tree trials, old place   ofw_top    tree         -0.0    -0.0      +5.9       n/a       n/a    n/a      top_clock_tree.rst
top dx20, quarter notch      ofw_top    placement    n/a     n/a       not run    not run   n/a    64,318   top_route_quarter.rst
top dx20, quarter notch      ofw_top    tree         +18.8   0         +16.1      n/a       n/a    n/a      top_route_quarter.rst
top dx20, quarter notch      ofw_top    global rte   +15.4   0         +19.3      0         n/a    n/a      top_route_quarter.rst
top dx20, quarter notch      ofw_top    final        +8.9    0         -5.2       0         0      n/a      top_route_quarter.rst
top dx20, quarter notch      ofw_top    sign-off     +27.6   0         +1.6       0         0      5,807    top_route_quarter.rst
flat timing, quarter notch   both       final        +21.9   0         +1.6       n/a       n/a    n/a      flat_timing.rst
top ECO, first run           ofw_top    sign-off     +48.6   0         -17.2      n/a       0      n/a      top_route_quarter.rst
top ECO, second run          ofw_top    sign-off     +17.5   0         -3.5       n/a       0      n/a      top_route_quarter.rst
top ECO, third run           ofw_top    sign-off     -31.4   -31.4     -1.7       n/a       0      n/a      top_eco.rst
top ECO, clean, full route   ofw_top    ECO route    n/a     n/a       n/a        n/a       1      n/a      top_eco.rst
top ECO, clean, keep-outs    ofw_top    final        -116.4  -1,271.3  -33.2      n/a       0      n/a      top_eco.rst
top ECO, clean, keep-outs    ofw_top    sign-off     -116.4  -1,296    -26.5      n/a       stop   n/a      top_eco.rst
top ECO, clean, 285b48c      ofw_top    final        -2.6    -3.2      -34.4      n/a       0      n/a      top_eco.rst
top ECO, clean, 285b48c      ofw_top    sign-off     -13.8   -35.9     -27.4      n/a       n/f    n/a      top_eco.rst
top timing round, extracted  ofw_top    ECO          -12.1   0         -26.6      n/a       n/a    n/a      top_eco.rst
top timing round, routed     ofw_top    ECO route    +12.7   0         -4.9       n/a       0      n/a      top_eco.rst
top threshold-voltage round  ofw_top    final        +12.7   0         +1.9       n/a       0      n/a      top_eco.rst
top threshold-voltage round  ofw_top    sign-off     +13.0   0         +1.9       n/a       stop   n/a      top_eco.rst
top final block, e0ec9fb     ofw_top    sign-off     +13.0   0         +1.9       n/a       0      n/a      top_eco.rst
top hold bufs out, try       ofw_top    ECO          +10.7   0         +8.1       n/a       n/a    n/a      top_hold_buffers.rst
top hold bufs out, try       ofw_top    ECO route    n/a     n/a       n/a        n/a       6      n/a      top_hold_buffers.rst
top VT round, tiles late     ofw_top    ECO          +12.7   0         +1.9       n/a       n/a    n/a      top_eco.rst
top VT round, tiles late     ofw_top    sign-off     +13.0   0         +1.9       n/a       0      n/a      top_eco.rst
top clean build c5a0730      ofw_top    tree         +16.4   0         +19.6      n/a       n/a    n/a      top_hold_buffers.rst
top clean build c5a0730      ofw_top    global rte   +1.0    0         +14.0      0         n/a    n/a      top_hold_buffers.rst
top hold margin 8, try       ofw_top    tree         +16.4   0         +7.7       n/a       n/a    n/a      top_hold_buffers.rst
top hold margin 8, try       ofw_top    global rte   +4.5    0         +8.0       0         n/a    n/a      top_hold_buffers.rst
top clean build c5a0730      ofw_top    final        -17.5   -27.5     -1.6       n/a       1      n/a      release_1_0.rst
top clean build c5a0730      ofw_top    ECO timing   -44.8   n/a       -11.0      n/a       n/a    n/a      release_1_0.rst
top clean build c5a0730      ofw_top    ECO route    -0.0    0         -1.6       n/a       0      n/a      release_1_0.rst
top clean build c5a0730      ofw_top    VT round     +15.4   0         +3.3       n/a       0      n/a      release_1_0.rst
top clean build c5a0730      ofw_top    sign-off     +15.4   0         +3.3       n/a       0      n/a      release_1_0.rst
top clean build fd1dc35      ofw_top    VT round     +15.4   0         +3.3       n/a       0      n/a      release_1_0.rst
top clean build fd1dc35      ofw_top    sign-off     +15.4   0         +3.3       n/a       0      5,852    release_1_0.rst
top HB cells 05d41eb         ofw_top    global rte   +4.8    0         +18.2      0         n/a    n/a      top_hold_buffers.rst
top HB cells 05d41eb         ofw_top    detail rte   n/a     n/a       n/a        n/a       stop   n/a      top_hold_buffers.rst
top foot rows a02e5cf        ofw_top    global rte   +16.1   0         +19.9      0         n/a    n/a      build_a02e5cf.rst
top foot rows a02e5cf        ofw_top    final        +32.8   0         -6.3       n/a       0      n/a      build_a02e5cf.rst
top foot rows a02e5cf        ofw_top    ECO timing   -19.4   n/a       -22.5      n/a       n/a    n/a      build_a02e5cf.rst
top foot rows a02e5cf        ofw_top    VT round     +13.4   n/a       -21.7      n/a       n/a    n/a      build_a02e5cf.rst
top foot rows a02e5cf        ofw_top    sign-off     +18.7   n/a       -21.7      n/a       0      5,936    build_a02e5cf.rst
top gates moved 844ccd9      ofw_top    tree         +0.2    0         +18.6      n/a       n/a    n/a      build_844ccd9.rst
top gates moved 844ccd9      ofw_top    global rte   +7.1    0         +20.0      0         n/a    n/a      build_844ccd9.rst
top gates moved 844ccd9      ofw_top    final        +16.2   0         -2.1       n/a       0      n/a      build_844ccd9.rst
top gates moved 844ccd9      ofw_top    ECO timing   -25.5   n/a       -2.3       n/a       n/a    n/a      build_844ccd9.rst
top gates moved 844ccd9      ofw_top    ECO route    +5.4    n/a       +8.1       n/a       0      n/a      build_844ccd9.rst
top gates moved 844ccd9      ofw_top    sign-off     +6.0    n/a       +8.1       n/a       0      5,854    build_844ccd9.rst
top ECO leaves 9fef31f       ofw_tile   sign-off     +34.6   n/a       +19.2      n/a       0      3,349    build_9fef31f.rst
top ECO leaves 9fef31f       ofw_top    ECO timing   -38.2   n/a       -0.5       n/a       n/a    n/a      build_9fef31f.rst
top ECO leaves 9fef31f       ofw_top    ECO route    +32.4   n/a       +4.4       n/a       0      n/a      build_9fef31f.rst
top ECO leaves 9fef31f       ofw_top    sign-off     +32.4   n/a       +4.4       n/a       0      5,859    build_9fef31f.rst
top pins by name, 3 threads  ofw_top    tree         +0.8    0         +19.1      n/a       n/a    n/a      pin_order.rst
top clean build 9cb725b      ofw_top    global rte   +25.2   0         +14.7      0         n/a    n/a      build_9cb725b_clean.rst
top clean build 9cb725b      ofw_top    final        +29.9   0         -7.4       n/a       0      n/a      build_9cb725b_clean.rst
top clean build 9cb725b      ofw_top    ECO route    +5.5    n/a       -15.3      n/a       0      n/a      build_9cb725b_clean.rst
top clean build 9cb725b      ofw_top    sign-off     +2.3    0         -15.3      n/a       0      5,983    build_9cb725b_clean.rst
top pins by name, 3 threads  ofw_top    global rte   +10.2   0         +19.9      0         n/a    n/a      pin_order.rst
top 9cb725b, new VT round    ofw_top    ECO VT       +5.5    n/a       +3.8       n/a       n/a    n/a      eco_vt_hold.rst
top 9cb725b, new VT round    ofw_top    sign-off     +2.4    0         +3.8       n/a       0      5,983    eco_vt_hold.rst
top clean build 57dfc97      ofw_tile   sign-off     +34.6   0         +19.2      n/a       0      3,349    build_57dfc97_clean.rst
top clean build 57dfc97      ofw_top    tree         +0.8    0         +19.1      n/a       n/a    n/a      build_57dfc97_clean.rst
top clean build 57dfc97      ofw_top    final        -11.7   -21.8     +6.0       n/a       n/a    n/a      build_57dfc97_clean.rst
top clean build 57dfc97      ofw_top    ECO timing   +10.7   n/a       +8.2       n/a       n/a    n/a      build_57dfc97_clean.rst
top clean build 57dfc97      ofw_top    ECO route    -21.0   n/a       -13.8      n/a       0      n/a      build_57dfc97_clean.rst
top clean build 57dfc97      ofw_top    VT round     +29.0   0         +3.1       n/a       0      n/a      build_57dfc97_clean.rst
top clean build 57dfc97      ofw_top    sign-off     +24.7   0         +3.1       n/a       0      5,944    build_57dfc97_clean.rst
reset paths 6122f20          ofw_top    synthesis    n/a     n/a       n/a        n/a       n/a    n/a      reset_ports.rst
reset paths 37d39e7          ofw_top    synthesis    n/a     n/a       n/a        n/a       n/a    n/a      reset_ports.rst
top clean build 37d39e7      ofw_tile   sign-off     +34.6   0         +19.2      n/a       0      3,349    build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    tree         -2.4    -2.4      +19.6      n/a       n/a    n/a      build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    global rte   +5.9    0         +17.7      0         n/a    n/a      build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    final        -7.0    -12.7     +5.4       n/a       n/a    n/a      build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    ECO timing   +8.9    n/a       +8.0       n/a       n/a    n/a      build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    ECO route    +15.8   n/a       -12.5      n/a       0      n/a      build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    VT round     +27.9   0         -3.2       n/a       0      n/a      build_37d39e7_clean.rst
top clean build 37d39e7      ofw_top    sign-off     +27.9   0         -0.9       n/a       0      6,096    build_37d39e7_clean.rst
top 37d39e7, VT b05703c      ofw_top    VT round     +27.9   0         +3.0       n/a       0      n/a      build_37d39e7_clean.rst
top 37d39e7, VT b05703c      ofw_top    sign-off     +27.9   0         +3.0       n/a       0      6,096    build_37d39e7_clean.rst
top 37d39e7, VT b05703c      ofw_tile   release      +34.6   0         +19.2      n/a       0      3,349    build_37d39e7_clean.rst
top 37d39e7, VT b05703c      ofw_top    release      +27.9   0         +3.0       n/a       0      6,096    build_37d39e7_clean.rst
===========================  =========  ===========  ======  ========  =========  ========  =====  =======  =================================
