Runs
====

One row a run that decided something. Slack is at ss 1.60 V 100 C with 5%
OCV and 0.4 ns setup uncertainty, hold at ff; a dash means the stage did not
give the figure. Overflow marked (est.) or (tr) comes from a trial global
route at placement. Runs 06 and 08 give the partition's figures after its
timing ECO, 08 as the sign-off command reads them. Each run has its record
beside this file.

===  ==========================  ==============  =============  ===========  =============  ===========  ==============  =============
run  level and change            stage reached   WNS (ns)       TNS (ns)     hold (ns)      overflow     DRC             area (um2)
===  ==========================  ==============  =============  ===========  =============  ===========  ==============  =============
01   lvd_acs depth 4, 3, 2       synthesis       -              -            -              -            -               142,076 at 4
                                                                                                                         97,187 at 3
02   lvd, lvd_acs RTL and bench  bench, mutants  -              -            -              -            -               -
03   lvd_acs depth 3             detailed place  +0.234         0.00         +0.06          387 (est.)   -               119,760 cells
04   lvd                         detailed place  -0.21          -0.91        +0.12          32,009 (tr)  -               162,664 cells
05   lvd outline from cluster    detailed place  +0.19          0.00         -              12,315 (tr)  -               -
06   lvd_acs route and ECO       routed, ECO     +0.105         0.00         +0.102         0            0               130,968
07   lvd clock tree              global route    +0.01          0.00         +0.05          18,508       -               -
08   lvd_acs sign-off            sign-off        -0.074         -0.116       +0.096         0            0               127,417
09   lvd pin-edge blockages      global route    +0.58          0.00         +0.09          2,286        -               -
10   lvd on routed views         global route    +0.238 (flat)  0.00         +0.042 (flat)  2,967        -               -
11   lvd_acs slew ECO            ECO route       +0.161         -            -              0            2               -
12   lvd spine 500 x 400         global route    -0.04 (cts)    -0.07 (cts)  +0.07 (cts)    1,638        -               -
13   lvd spine 520 x 420         global route    -3.81          -15.55       +0.04          1,129        -               -
14   lvd_acs ECO placements      ECO route       -              -            -              0            45,139 (it. 0)  -
15   lvd_acs sign-off, record    sign-off        -0.074         -0.116       +0.096         0            0               127,417
16   lvd first detailed route    route, stopped  -              -            -              1,129        16,806 (it. 5)  -
17   lvd_acs slew before route   routed, ECO     -0.079 (flow)  -0.08        +0.086         0            0 (route)       132,187
18   lvd even fences, 1st GDS    sign-off        -4.308         -25.54       -0.00005       1,186        6,063 (it. 5)   206,090
19   lvd taller arms, repair     route, stopped  -2.01 (grt)    -5.00 (grt)  +0.07 (grt)    490          1,634 (it. 11)  -
20   lvd_acs ECO full reroute    sign-off        -0.1012        -0.195       +0.082         0            0               128,907
21   lvd_acs sizing ECO          ECO, no route   +0.183 (eco)   -            +0.088 (eco)   0            222,714 (it0)   -
22   lvd route to it. 12, GDS    sign-off        -2.933         -13.86       +0.062         490          1,460 (it. 12)  282,970
23   lvd_acs ECO extraction      ECO, stopped    -              -            -              0            792 (it. 14)    -
24   lvd fence strays, ports     sign-off        +0.201         0.00         +0.013         0            1,554 (it. 12)  239,985
25   lvd arm repeaters kept      global route    +1.40 (grt)    0.00 (grt)   +0.06 (grt)    218          -               -
26   lvd_acs ECO, ports kept     ECO, db lost    -              -            -              0            0 (route)       132,769
27   lvd spread repeaters, legs  sign-off        +1.302         0.00         +0.031         0            165 (it. 12)    239,996
28   lvd_acs ECO, ports freed    ECO, stopped    -              -            -              0            280 (it. 13)    -
29   lvd ECO, full reroute       ECO, stopped    -              -            -              0            4,678 (it. 8)   -
30   lvd_acs own bench           mutants         -              -            -              -            -               -
31   lvd late repeaters spread   sign-off        +1.436         0.00         +0.026         0            131 (it. 12)    239,996
32   lvd_acs repairs at grt      grt, stopped    +0.142 (grt)   -            +0.091 (grt)   0            18,121 (it. 1)  -
33   lvd clock repeaters, it 22  sign-off        +1.376         0.00         +0.040         1            0 (it. 22)      238,289
34   lvd_acs ECO on the DEF      sign-off        +0.251         0.00         -0.071         -            2 (it. 20)      128,675
35   lvd_acs ECO, guides         sign-off (35c)  +0.1027        0.00         +0.079         -            1 (it. 20)      128,665
36   lvd ECO trial on the DEF    ECO, stopped    -              -            -              -            113 (it. 20)    -
37   lvd on 35c's partition      sign-off        +1.376         0.00         +0.040         1            0 (it. 22)      238,289
38   lvd_acs ECO repeaters       ECO, discarded  -0.006 (eco)   -0.01 (eco)  +0.076 (eco)   -            3 (it. 20)      -
39   lvd edits before route      sign-off (39c)  +1.425         0.00         -0.0016        0            0 (it. 13)      236,553
40   lvd repairs on grt RC       sign-off        +0.905         0.00         +0.0598        0            0 (it. 14)      238,399
41   both, make signoff, clean   sign-off        +0.905         0.00         +0.0598        0            0 (it. 14)      238,399
42   lvd 2nd slew pass, antenna  sign-off        +0.931         0.00         +0.0578        0            0 (it. 14)      241,475
43   lvd_acs long list buffers   grt, stopped    -              -            -              4            -               -
44   lvd antenna round from DEF  trial, stopped  -              -            -              -            7,488 (it. 20)  -
45   lvd_acs long-net repeaters  route, stopped  +0.044 (grt)   0.00 (grt)   +0.084 (grt)   0            -               -
46   lvd SRAM views, balance     grt, trial      -              -            -              0            -               -
47   lvd_acs head flow           route, stopped  +0.114 (grt)   0.00 (grt)   +0.104 (grt)   0            1,552 (it. 10)  -
48   lvd mended, trial views     grt, trial      +1.24 (grt)    0.00 (grt)   +0.11 (grt)    0            -               -
49   lvd_acs head flow, trials   route, stopped  +0.114 (grt)   0.00 (grt)   +0.104 (grt)   0            236 (it. 33)    -
50   lvd_acs route to it. 16     route, stopped  +0.159 (grt)   0.00 (grt)   +0.104 (grt)   0            593 (it. 16)    -
51   lvd_acs layout, no ECO      route (51b)     -0.221         -0.55        +0.092         0            593 (it. 16)    133,723
52   both, make signoff          sign-off        -0.185 (acs)   -0.47 (acs)  +0.082 (acs)   6            295 (it. 24)    -
53   lvd antenna views           route, stopped  +1.66 (grt)    0.00 (grt)   +0.10 (grt)    6            826 (it. 14)    -
54   lvd routed on run 53 views  route, checks   +1.147         0.00         +0.084         6            347 (it. 24)    -
55   lvd_acs antenna repairs     first route     -0.237 (flow)  -0.39        +0.083 (flow)  0            426 (it. 16)    134,179
===  ==========================  ==============  =============  ===========  =============  ===========  ==============  =============
