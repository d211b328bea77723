bank_route_02: bank routed to GDS
=================================

The bank of 36b6d44 went from synthesis to GDS with the flow of ebb9317, on
8 threads, in 63 minutes (50 of them in detailed routing).

Cause and fix
-------------

In bank_route_01 the placer filled the five macro pin channels with logic.
Each channel carries some 400 macro nets (read data, write data, address) to
the logic south of the macro row, and the first global-route pass overflowed
at the channels' south mouths (x = 91 to 105 um, y = 32.5 um, just below the
data macros), for example::

    violation type: Vertical congestion
        srcs: net:u_data.g_macro\[4\].u_ram.read_data\[13\] ...
        comment: capacity:19 usage:20 overflow:1
        bbox = (91.2000, 32.4900) - (91.7700, 33.0600)

Soft placement blockages now cover every channel between facing pin edges,
so global placement keeps logic out and the legalizer can still put repair
buffers there, next to the pins.

===============================  ================  ================
Figure                           bank_route_01     bank_route_02
===============================  ================  ================
global route extra iterations    25                4
global route overflow            0                 0
hold buffers at the tree         1,770             2,122
hold buffers at global route     .                 323
WNS at global route (flow, SS)   +0.03 ps          +0.10 ps
router violations, iteration 0   9,342             9,622
router violations, end           stopped at 5,195  0
wire length                      .                 207,836 um
===============================  ================  ================

The router's first iteration is no cleaner than before (mostly M2 end-of-line
keep-out, 2,631), but it now falls steadily: 3,073, 1,385, 919, 344 and 3 in
the following iterations, and 0 at the end.

Final report
------------

The flow's final report (6_report, slow corner, extracted parasitics) reads
WNS -26.2 ps and TNS -727 ps, with no hold violation. The worst paths start at
the fill_mshr input port, which selects one of 24 MSHRs and fans out through
five buffer levels (18, 25, 18, 65 and 51 loads) before the tag-line logic::

    868.81 v input external delay     (500 ps after the mean clock arrival)
    913.37 v fill_mshr[0] (in)
    1104.41 v wire5741/Y (BUFx16f_ASAP7_75t_SL)   65 loads
    1222.98 v place3509/Y (BUFx12f_ASAP7_75t_L)   51 loads

At global route the same paths met the period by 0.1 ps, so extraction and
the routed detours took the rest. Nothing was repaired after routing.

Not run in this record: sign-off (see the run table), and any timing ECO on
the routed database.
