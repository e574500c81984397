Estoril-RRT pass-through
========================

The pass-through carries the packet buffer's 576-bit egress bus across Estoril-RRT from
the west edge to the east edge. Each bit enters on ``pt_in``, passes three registers on
``clk_core`` and leaves on ``pt_out`` (*Estoril-RRT specification*, Units). Bits 511 to 0
are data and bits 575 to 512 are sideband (*Estoril-RRT interface*, Ports). The block
neither decodes nor changes the bus, and treats both groups alike. The registers take no
reset: the bus is the packet buffer's, and a reset of the block does not stop it.


Timing
------

``pt_out`` at rising edge *k* + 3 of ``clk_core`` holds the ``pt_in`` value sampled at
edge *k*, so the latency is exactly three ``clk_core`` cycles (*Estoril-RRT interface*,
Latency). There is no handshake, and the bus never stalls.

This holds for all 576 bits through every reset: a core or ring reset of the block
changes no bit of ``pt_out`` (*Estoril-RRT interface*, Resets).

The block was closed with a budget of 600 ps outside it for ``pt_in`` and 600 ps for
``pt_out``, counted from the mean ``clk_core`` arrival at the block's registers
(*Estoril-RRT specification*, Port timing). Your register and wire that drive ``pt_in``
must deliver each bit within 600 ps of that edge, and your path from a ``pt_out`` pin to
the register that captures it, setup included, has 600 ps. The block keeps the remaining
481 ps of the 1.111 ns period, after 30 ps of setup uncertainty. The minimum delay of both
ports is zero. The timing models refer these paths to the ``clk_core`` pin, so their arcs
include the block's clock insertion delay (*Estoril-RRT integration*, Clocks and timing).

Each ``pt_out`` pin was timed with a load of 8 fF, and each ``pt_in`` pin was driven by a
``BUFx2_ASAP7_75t_L`` (*Estoril-RRT functional constraints*, Drivers and loads). A larger
load on ``pt_out`` is not covered by the block's timing closure.


Registers
---------

Stage 1 is placed in a 3 um column at the west edge of the core, stage 3 in one at the
east edge and stage 2 in one at mid-width, in the channel between the two duplicate-cache
RAMs (*Estoril-RRT specification*, Pass-through). The three registers of bit *i* stand on
the row nearest the height of its pins. They are fixed in place, and the placer works
around them, so each bit runs straight across the block. The columns have clock branches
of their own (*Estoril-RRT specification*, Clock tree).

In the release-2 database (commit 1e1d92d) the columns span x = 2.16 to 5.16 um, 150.85
to 153.85 um and 257.82 to 260.82 um, and all 1,728 registers, ``SDFHx1_ASAP7_75t_L``
scan flops, lie inside them.

The stage 1 and stage 3 columns are clocked ahead of the mean register arrival, to the
block's clock arrival plan (*Estoril-RRT specification*, Clock arrival plan): stage 1 so
that ``pt_in`` needs little hold delay inside the block, stage 3 so that it is clocked no
later than stage 2. In the release database (release-13, commit b02fb04; own clock check
with the final SPEF) the columns' registers arrive, in ps from the mean of all registers
(mean, with the earliest and latest register):

=======  =======================  =======================  =======================
Corner   Stage 1                  Stage 2                  Stage 3
=======  =======================  =======================  =======================
SS       -34.1 (-41.5 to -27.8)   -5.9 (-13.7 to +12.0)    -7.4 (-9.4 to -6.2)
TT       -24.3 (-31.0 to -18.8)   -6.7 (-13.9 to +7.7)     -2.5 (-4.7 to -1.2)
FF       -18.8 (-24.9 to -13.9)   -7.8 (-15.1 to +4.7)     -0.3 (-2.5 to +1.1)
=======  =======================  =======================  =======================

In this database stage 3 lies later than the mean of stage 2 at TT and FF, although its
hold paths from stage 2 still need no delay cells. The mean itself lies 348.5 ps (SS),
259.3 ps (TT) and 208.2 ps (FF) after the ``clk_core`` pin. The budgets above count from
that mean, so they are unchanged: a ``pt_out`` bit leaves stage 3 up to 9 ps earlier at SS
than a register at the mean would send it, which the timing models' ``pt_out`` arcs
include, and each ``pt_in`` bit is captured up to 42 ps earlier, which the block's timing closure counts inside its part of
the period and which leaves the zero minimum delay less hold to keep.


Pins
----

The ``pt_in`` pins lie on the west edge and the ``pt_out`` pins on the east edge. Bit *i*
of both ports lies at one height, in bit order from south to north. The table gives the
centre of each pin in um from the lower left corner of the outline, which is the origin
of the abstract, with the block in R0. The pitch is the distance from the bit below. It
is 0.240 or 0.288 um, because the pins are spread evenly over the height of the core and
each is set on the nearest M4 track.

``make pass-through-doc`` writes the table from the final database with
scripts/pass_through_pins.py. ``make handoff-check`` fails, naming the pins, when a
``pt_in`` or ``pt_out`` pin of the database or of the abstract differs from the table. The
table below was written from the release-2 database (commit 1e1d92d).

.. begin pass-through pin table (generated by scripts/pass_through_pins.py, do not edit)

Every pin is one M4 rectangle, 0.192 um in x by 0.024 um in y.

===  ========  ===========  =======  =======  ============  ========  ========  =====
Bit  Role      pt_in layer  pt_in x  pt_in y  pt_out layer  pt_out x  pt_out y  Pitch
===  ========  ===========  =======  =======  ============  ========  ========  =====
0    data      M4           0.096    2.316    M4            262.884   2.316
1    data      M4           0.096    2.604    M4            262.884   2.604     0.288
2    data      M4           0.096    2.844    M4            262.884   2.844     0.240
3    data      M4           0.096    3.132    M4            262.884   3.132     0.288
4    data      M4           0.096    3.420    M4            262.884   3.420     0.288
5    data      M4           0.096    3.708    M4            262.884   3.708     0.288
6    data      M4           0.096    3.996    M4            262.884   3.996     0.288
7    data      M4           0.096    4.284    M4            262.884   4.284     0.288
8    data      M4           0.096    4.524    M4            262.884   4.524     0.240
9    data      M4           0.096    4.812    M4            262.884   4.812     0.288
10   data      M4           0.096    5.100    M4            262.884   5.100     0.288
11   data      M4           0.096    5.388    M4            262.884   5.388     0.288
12   data      M4           0.096    5.676    M4            262.884   5.676     0.288
13   data      M4           0.096    5.964    M4            262.884   5.964     0.288
14   data      M4           0.096    6.252    M4            262.884   6.252     0.288
15   data      M4           0.096    6.492    M4            262.884   6.492     0.240
16   data      M4           0.096    6.780    M4            262.884   6.780     0.288
17   data      M4           0.096    7.068    M4            262.884   7.068     0.288
18   data      M4           0.096    7.356    M4            262.884   7.356     0.288
19   data      M4           0.096    7.644    M4            262.884   7.644     0.288
20   data      M4           0.096    7.932    M4            262.884   7.932     0.288
21   data      M4           0.096    8.220    M4            262.884   8.220     0.288
22   data      M4           0.096    8.460    M4            262.884   8.460     0.240
23   data      M4           0.096    8.748    M4            262.884   8.748     0.288
24   data      M4           0.096    9.036    M4            262.884   9.036     0.288
25   data      M4           0.096    9.324    M4            262.884   9.324     0.288
26   data      M4           0.096    9.612    M4            262.884   9.612     0.288
27   data      M4           0.096    9.900    M4            262.884   9.900     0.288
28   data      M4           0.096    10.140   M4            262.884   10.140    0.240
29   data      M4           0.096    10.428   M4            262.884   10.428    0.288
30   data      M4           0.096    10.716   M4            262.884   10.716    0.288
31   data      M4           0.096    11.004   M4            262.884   11.004    0.288
32   data      M4           0.096    11.292   M4            262.884   11.292    0.288
33   data      M4           0.096    11.580   M4            262.884   11.580    0.288
34   data      M4           0.096    11.868   M4            262.884   11.868    0.288
35   data      M4           0.096    12.108   M4            262.884   12.108    0.240
36   data      M4           0.096    12.396   M4            262.884   12.396    0.288
37   data      M4           0.096    12.684   M4            262.884   12.684    0.288
38   data      M4           0.096    12.972   M4            262.884   12.972    0.288
39   data      M4           0.096    13.260   M4            262.884   13.260    0.288
40   data      M4           0.096    13.548   M4            262.884   13.548    0.288
41   data      M4           0.096    13.836   M4            262.884   13.836    0.288
42   data      M4           0.096    14.076   M4            262.884   14.076    0.240
43   data      M4           0.096    14.364   M4            262.884   14.364    0.288
44   data      M4           0.096    14.652   M4            262.884   14.652    0.288
45   data      M4           0.096    14.940   M4            262.884   14.940    0.288
46   data      M4           0.096    15.228   M4            262.884   15.228    0.288
47   data      M4           0.096    15.516   M4            262.884   15.516    0.288
48   data      M4           0.096    15.756   M4            262.884   15.756    0.240
49   data      M4           0.096    16.044   M4            262.884   16.044    0.288
50   data      M4           0.096    16.332   M4            262.884   16.332    0.288
51   data      M4           0.096    16.620   M4            262.884   16.620    0.288
52   data      M4           0.096    16.908   M4            262.884   16.908    0.288
53   data      M4           0.096    17.196   M4            262.884   17.196    0.288
54   data      M4           0.096    17.484   M4            262.884   17.484    0.288
55   data      M4           0.096    17.724   M4            262.884   17.724    0.240
56   data      M4           0.096    18.012   M4            262.884   18.012    0.288
57   data      M4           0.096    18.300   M4            262.884   18.300    0.288
58   data      M4           0.096    18.588   M4            262.884   18.588    0.288
59   data      M4           0.096    18.876   M4            262.884   18.876    0.288
60   data      M4           0.096    19.164   M4            262.884   19.164    0.288
61   data      M4           0.096    19.452   M4            262.884   19.452    0.288
62   data      M4           0.096    19.692   M4            262.884   19.692    0.240
63   data      M4           0.096    19.980   M4            262.884   19.980    0.288
64   data      M4           0.096    20.268   M4            262.884   20.268    0.288
65   data      M4           0.096    20.556   M4            262.884   20.556    0.288
66   data      M4           0.096    20.844   M4            262.884   20.844    0.288
67   data      M4           0.096    21.132   M4            262.884   21.132    0.288
68   data      M4           0.096    21.372   M4            262.884   21.372    0.240
69   data      M4           0.096    21.660   M4            262.884   21.660    0.288
70   data      M4           0.096    21.948   M4            262.884   21.948    0.288
71   data      M4           0.096    22.236   M4            262.884   22.236    0.288
72   data      M4           0.096    22.524   M4            262.884   22.524    0.288
73   data      M4           0.096    22.812   M4            262.884   22.812    0.288
74   data      M4           0.096    23.100   M4            262.884   23.100    0.288
75   data      M4           0.096    23.340   M4            262.884   23.340    0.240
76   data      M4           0.096    23.628   M4            262.884   23.628    0.288
77   data      M4           0.096    23.916   M4            262.884   23.916    0.288
78   data      M4           0.096    24.204   M4            262.884   24.204    0.288
79   data      M4           0.096    24.492   M4            262.884   24.492    0.288
80   data      M4           0.096    24.780   M4            262.884   24.780    0.288
81   data      M4           0.096    25.020   M4            262.884   25.020    0.240
82   data      M4           0.096    25.308   M4            262.884   25.308    0.288
83   data      M4           0.096    25.596   M4            262.884   25.596    0.288
84   data      M4           0.096    25.884   M4            262.884   25.884    0.288
85   data      M4           0.096    26.172   M4            262.884   26.172    0.288
86   data      M4           0.096    26.460   M4            262.884   26.460    0.288
87   data      M4           0.096    26.748   M4            262.884   26.748    0.288
88   data      M4           0.096    26.988   M4            262.884   26.988    0.240
89   data      M4           0.096    27.276   M4            262.884   27.276    0.288
90   data      M4           0.096    27.564   M4            262.884   27.564    0.288
91   data      M4           0.096    27.852   M4            262.884   27.852    0.288
92   data      M4           0.096    28.140   M4            262.884   28.140    0.288
93   data      M4           0.096    28.428   M4            262.884   28.428    0.288
94   data      M4           0.096    28.716   M4            262.884   28.716    0.288
95   data      M4           0.096    28.956   M4            262.884   28.956    0.240
96   data      M4           0.096    29.244   M4            262.884   29.244    0.288
97   data      M4           0.096    29.532   M4            262.884   29.532    0.288
98   data      M4           0.096    29.820   M4            262.884   29.820    0.288
99   data      M4           0.096    30.108   M4            262.884   30.108    0.288
100  data      M4           0.096    30.396   M4            262.884   30.396    0.288
101  data      M4           0.096    30.636   M4            262.884   30.636    0.240
102  data      M4           0.096    30.924   M4            262.884   30.924    0.288
103  data      M4           0.096    31.212   M4            262.884   31.212    0.288
104  data      M4           0.096    31.500   M4            262.884   31.500    0.288
105  data      M4           0.096    31.788   M4            262.884   31.788    0.288
106  data      M4           0.096    32.076   M4            262.884   32.076    0.288
107  data      M4           0.096    32.364   M4            262.884   32.364    0.288
108  data      M4           0.096    32.604   M4            262.884   32.604    0.240
109  data      M4           0.096    32.892   M4            262.884   32.892    0.288
110  data      M4           0.096    33.180   M4            262.884   33.180    0.288
111  data      M4           0.096    33.468   M4            262.884   33.468    0.288
112  data      M4           0.096    33.756   M4            262.884   33.756    0.288
113  data      M4           0.096    34.044   M4            262.884   34.044    0.288
114  data      M4           0.096    34.332   M4            262.884   34.332    0.288
115  data      M4           0.096    34.572   M4            262.884   34.572    0.240
116  data      M4           0.096    34.860   M4            262.884   34.860    0.288
117  data      M4           0.096    35.148   M4            262.884   35.148    0.288
118  data      M4           0.096    35.436   M4            262.884   35.436    0.288
119  data      M4           0.096    35.724   M4            262.884   35.724    0.288
120  data      M4           0.096    36.012   M4            262.884   36.012    0.288
121  data      M4           0.096    36.252   M4            262.884   36.252    0.240
122  data      M4           0.096    36.540   M4            262.884   36.540    0.288
123  data      M4           0.096    36.828   M4            262.884   36.828    0.288
124  data      M4           0.096    37.116   M4            262.884   37.116    0.288
125  data      M4           0.096    37.404   M4            262.884   37.404    0.288
126  data      M4           0.096    37.692   M4            262.884   37.692    0.288
127  data      M4           0.096    37.980   M4            262.884   37.980    0.288
128  data      M4           0.096    38.220   M4            262.884   38.220    0.240
129  data      M4           0.096    38.508   M4            262.884   38.508    0.288
130  data      M4           0.096    38.796   M4            262.884   38.796    0.288
131  data      M4           0.096    39.084   M4            262.884   39.084    0.288
132  data      M4           0.096    39.372   M4            262.884   39.372    0.288
133  data      M4           0.096    39.660   M4            262.884   39.660    0.288
134  data      M4           0.096    39.948   M4            262.884   39.948    0.288
135  data      M4           0.096    40.188   M4            262.884   40.188    0.240
136  data      M4           0.096    40.476   M4            262.884   40.476    0.288
137  data      M4           0.096    40.764   M4            262.884   40.764    0.288
138  data      M4           0.096    41.052   M4            262.884   41.052    0.288
139  data      M4           0.096    41.340   M4            262.884   41.340    0.288
140  data      M4           0.096    41.628   M4            262.884   41.628    0.288
141  data      M4           0.096    41.868   M4            262.884   41.868    0.240
142  data      M4           0.096    42.156   M4            262.884   42.156    0.288
143  data      M4           0.096    42.444   M4            262.884   42.444    0.288
144  data      M4           0.096    42.732   M4            262.884   42.732    0.288
145  data      M4           0.096    43.020   M4            262.884   43.020    0.288
146  data      M4           0.096    43.308   M4            262.884   43.308    0.288
147  data      M4           0.096    43.596   M4            262.884   43.596    0.288
148  data      M4           0.096    43.836   M4            262.884   43.836    0.240
149  data      M4           0.096    44.124   M4            262.884   44.124    0.288
150  data      M4           0.096    44.412   M4            262.884   44.412    0.288
151  data      M4           0.096    44.700   M4            262.884   44.700    0.288
152  data      M4           0.096    44.988   M4            262.884   44.988    0.288
153  data      M4           0.096    45.276   M4            262.884   45.276    0.288
154  data      M4           0.096    45.564   M4            262.884   45.564    0.288
155  data      M4           0.096    45.804   M4            262.884   45.804    0.240
156  data      M4           0.096    46.092   M4            262.884   46.092    0.288
157  data      M4           0.096    46.380   M4            262.884   46.380    0.288
158  data      M4           0.096    46.668   M4            262.884   46.668    0.288
159  data      M4           0.096    46.956   M4            262.884   46.956    0.288
160  data      M4           0.096    47.244   M4            262.884   47.244    0.288
161  data      M4           0.096    47.484   M4            262.884   47.484    0.240
162  data      M4           0.096    47.772   M4            262.884   47.772    0.288
163  data      M4           0.096    48.060   M4            262.884   48.060    0.288
164  data      M4           0.096    48.348   M4            262.884   48.348    0.288
165  data      M4           0.096    48.636   M4            262.884   48.636    0.288
166  data      M4           0.096    48.924   M4            262.884   48.924    0.288
167  data      M4           0.096    49.212   M4            262.884   49.212    0.288
168  data      M4           0.096    49.452   M4            262.884   49.452    0.240
169  data      M4           0.096    49.740   M4            262.884   49.740    0.288
170  data      M4           0.096    50.028   M4            262.884   50.028    0.288
171  data      M4           0.096    50.316   M4            262.884   50.316    0.288
172  data      M4           0.096    50.604   M4            262.884   50.604    0.288
173  data      M4           0.096    50.892   M4            262.884   50.892    0.288
174  data      M4           0.096    51.180   M4            262.884   51.180    0.288
175  data      M4           0.096    51.420   M4            262.884   51.420    0.240
176  data      M4           0.096    51.708   M4            262.884   51.708    0.288
177  data      M4           0.096    51.996   M4            262.884   51.996    0.288
178  data      M4           0.096    52.284   M4            262.884   52.284    0.288
179  data      M4           0.096    52.572   M4            262.884   52.572    0.288
180  data      M4           0.096    52.860   M4            262.884   52.860    0.288
181  data      M4           0.096    53.100   M4            262.884   53.100    0.240
182  data      M4           0.096    53.388   M4            262.884   53.388    0.288
183  data      M4           0.096    53.676   M4            262.884   53.676    0.288
184  data      M4           0.096    53.964   M4            262.884   53.964    0.288
185  data      M4           0.096    54.252   M4            262.884   54.252    0.288
186  data      M4           0.096    54.540   M4            262.884   54.540    0.288
187  data      M4           0.096    54.828   M4            262.884   54.828    0.288
188  data      M4           0.096    55.068   M4            262.884   55.068    0.240
189  data      M4           0.096    55.356   M4            262.884   55.356    0.288
190  data      M4           0.096    55.644   M4            262.884   55.644    0.288
191  data      M4           0.096    55.932   M4            262.884   55.932    0.288
192  data      M4           0.096    56.220   M4            262.884   56.220    0.288
193  data      M4           0.096    56.508   M4            262.884   56.508    0.288
194  data      M4           0.096    56.748   M4            262.884   56.748    0.240
195  data      M4           0.096    57.036   M4            262.884   57.036    0.288
196  data      M4           0.096    57.324   M4            262.884   57.324    0.288
197  data      M4           0.096    57.612   M4            262.884   57.612    0.288
198  data      M4           0.096    57.900   M4            262.884   57.900    0.288
199  data      M4           0.096    58.188   M4            262.884   58.188    0.288
200  data      M4           0.096    58.476   M4            262.884   58.476    0.288
201  data      M4           0.096    58.716   M4            262.884   58.716    0.240
202  data      M4           0.096    59.004   M4            262.884   59.004    0.288
203  data      M4           0.096    59.292   M4            262.884   59.292    0.288
204  data      M4           0.096    59.580   M4            262.884   59.580    0.288
205  data      M4           0.096    59.868   M4            262.884   59.868    0.288
206  data      M4           0.096    60.156   M4            262.884   60.156    0.288
207  data      M4           0.096    60.444   M4            262.884   60.444    0.288
208  data      M4           0.096    60.684   M4            262.884   60.684    0.240
209  data      M4           0.096    60.972   M4            262.884   60.972    0.288
210  data      M4           0.096    61.260   M4            262.884   61.260    0.288
211  data      M4           0.096    61.548   M4            262.884   61.548    0.288
212  data      M4           0.096    61.836   M4            262.884   61.836    0.288
213  data      M4           0.096    62.124   M4            262.884   62.124    0.288
214  data      M4           0.096    62.364   M4            262.884   62.364    0.240
215  data      M4           0.096    62.652   M4            262.884   62.652    0.288
216  data      M4           0.096    62.940   M4            262.884   62.940    0.288
217  data      M4           0.096    63.228   M4            262.884   63.228    0.288
218  data      M4           0.096    63.516   M4            262.884   63.516    0.288
219  data      M4           0.096    63.804   M4            262.884   63.804    0.288
220  data      M4           0.096    64.092   M4            262.884   64.092    0.288
221  data      M4           0.096    64.332   M4            262.884   64.332    0.240
222  data      M4           0.096    64.620   M4            262.884   64.620    0.288
223  data      M4           0.096    64.908   M4            262.884   64.908    0.288
224  data      M4           0.096    65.196   M4            262.884   65.196    0.288
225  data      M4           0.096    65.484   M4            262.884   65.484    0.288
226  data      M4           0.096    65.772   M4            262.884   65.772    0.288
227  data      M4           0.096    66.060   M4            262.884   66.060    0.288
228  data      M4           0.096    66.300   M4            262.884   66.300    0.240
229  data      M4           0.096    66.588   M4            262.884   66.588    0.288
230  data      M4           0.096    66.876   M4            262.884   66.876    0.288
231  data      M4           0.096    67.164   M4            262.884   67.164    0.288
232  data      M4           0.096    67.452   M4            262.884   67.452    0.288
233  data      M4           0.096    67.740   M4            262.884   67.740    0.288
234  data      M4           0.096    67.980   M4            262.884   67.980    0.240
235  data      M4           0.096    68.268   M4            262.884   68.268    0.288
236  data      M4           0.096    68.556   M4            262.884   68.556    0.288
237  data      M4           0.096    68.844   M4            262.884   68.844    0.288
238  data      M4           0.096    69.132   M4            262.884   69.132    0.288
239  data      M4           0.096    69.420   M4            262.884   69.420    0.288
240  data      M4           0.096    69.708   M4            262.884   69.708    0.288
241  data      M4           0.096    69.948   M4            262.884   69.948    0.240
242  data      M4           0.096    70.236   M4            262.884   70.236    0.288
243  data      M4           0.096    70.524   M4            262.884   70.524    0.288
244  data      M4           0.096    70.812   M4            262.884   70.812    0.288
245  data      M4           0.096    71.100   M4            262.884   71.100    0.288
246  data      M4           0.096    71.388   M4            262.884   71.388    0.288
247  data      M4           0.096    71.676   M4            262.884   71.676    0.288
248  data      M4           0.096    71.916   M4            262.884   71.916    0.240
249  data      M4           0.096    72.204   M4            262.884   72.204    0.288
250  data      M4           0.096    72.492   M4            262.884   72.492    0.288
251  data      M4           0.096    72.780   M4            262.884   72.780    0.288
252  data      M4           0.096    73.068   M4            262.884   73.068    0.288
253  data      M4           0.096    73.356   M4            262.884   73.356    0.288
254  data      M4           0.096    73.596   M4            262.884   73.596    0.240
255  data      M4           0.096    73.884   M4            262.884   73.884    0.288
256  data      M4           0.096    74.172   M4            262.884   74.172    0.288
257  data      M4           0.096    74.460   M4            262.884   74.460    0.288
258  data      M4           0.096    74.748   M4            262.884   74.748    0.288
259  data      M4           0.096    75.036   M4            262.884   75.036    0.288
260  data      M4           0.096    75.324   M4            262.884   75.324    0.288
261  data      M4           0.096    75.564   M4            262.884   75.564    0.240
262  data      M4           0.096    75.852   M4            262.884   75.852    0.288
263  data      M4           0.096    76.140   M4            262.884   76.140    0.288
264  data      M4           0.096    76.428   M4            262.884   76.428    0.288
265  data      M4           0.096    76.716   M4            262.884   76.716    0.288
266  data      M4           0.096    77.004   M4            262.884   77.004    0.288
267  data      M4           0.096    77.292   M4            262.884   77.292    0.288
268  data      M4           0.096    77.532   M4            262.884   77.532    0.240
269  data      M4           0.096    77.820   M4            262.884   77.820    0.288
270  data      M4           0.096    78.108   M4            262.884   78.108    0.288
271  data      M4           0.096    78.396   M4            262.884   78.396    0.288
272  data      M4           0.096    78.684   M4            262.884   78.684    0.288
273  data      M4           0.096    78.972   M4            262.884   78.972    0.288
274  data      M4           0.096    79.212   M4            262.884   79.212    0.240
275  data      M4           0.096    79.500   M4            262.884   79.500    0.288
276  data      M4           0.096    79.788   M4            262.884   79.788    0.288
277  data      M4           0.096    80.076   M4            262.884   80.076    0.288
278  data      M4           0.096    80.364   M4            262.884   80.364    0.288
279  data      M4           0.096    80.652   M4            262.884   80.652    0.288
280  data      M4           0.096    80.940   M4            262.884   80.940    0.288
281  data      M4           0.096    81.180   M4            262.884   81.180    0.240
282  data      M4           0.096    81.468   M4            262.884   81.468    0.288
283  data      M4           0.096    81.756   M4            262.884   81.756    0.288
284  data      M4           0.096    82.044   M4            262.884   82.044    0.288
285  data      M4           0.096    82.332   M4            262.884   82.332    0.288
286  data      M4           0.096    82.620   M4            262.884   82.620    0.288
287  data      M4           0.096    82.908   M4            262.884   82.908    0.288
288  data      M4           0.096    83.148   M4            262.884   83.148    0.240
289  data      M4           0.096    83.436   M4            262.884   83.436    0.288
290  data      M4           0.096    83.724   M4            262.884   83.724    0.288
291  data      M4           0.096    84.012   M4            262.884   84.012    0.288
292  data      M4           0.096    84.300   M4            262.884   84.300    0.288
293  data      M4           0.096    84.588   M4            262.884   84.588    0.288
294  data      M4           0.096    84.828   M4            262.884   84.828    0.240
295  data      M4           0.096    85.116   M4            262.884   85.116    0.288
296  data      M4           0.096    85.404   M4            262.884   85.404    0.288
297  data      M4           0.096    85.692   M4            262.884   85.692    0.288
298  data      M4           0.096    85.980   M4            262.884   85.980    0.288
299  data      M4           0.096    86.268   M4            262.884   86.268    0.288
300  data      M4           0.096    86.556   M4            262.884   86.556    0.288
301  data      M4           0.096    86.796   M4            262.884   86.796    0.240
302  data      M4           0.096    87.084   M4            262.884   87.084    0.288
303  data      M4           0.096    87.372   M4            262.884   87.372    0.288
304  data      M4           0.096    87.660   M4            262.884   87.660    0.288
305  data      M4           0.096    87.948   M4            262.884   87.948    0.288
306  data      M4           0.096    88.236   M4            262.884   88.236    0.288
307  data      M4           0.096    88.524   M4            262.884   88.524    0.288
308  data      M4           0.096    88.764   M4            262.884   88.764    0.240
309  data      M4           0.096    89.052   M4            262.884   89.052    0.288
310  data      M4           0.096    89.340   M4            262.884   89.340    0.288
311  data      M4           0.096    89.628   M4            262.884   89.628    0.288
312  data      M4           0.096    89.916   M4            262.884   89.916    0.288
313  data      M4           0.096    90.204   M4            262.884   90.204    0.288
314  data      M4           0.096    90.444   M4            262.884   90.444    0.240
315  data      M4           0.096    90.732   M4            262.884   90.732    0.288
316  data      M4           0.096    91.020   M4            262.884   91.020    0.288
317  data      M4           0.096    91.308   M4            262.884   91.308    0.288
318  data      M4           0.096    91.596   M4            262.884   91.596    0.288
319  data      M4           0.096    91.884   M4            262.884   91.884    0.288
320  data      M4           0.096    92.172   M4            262.884   92.172    0.288
321  data      M4           0.096    92.412   M4            262.884   92.412    0.240
322  data      M4           0.096    92.700   M4            262.884   92.700    0.288
323  data      M4           0.096    92.988   M4            262.884   92.988    0.288
324  data      M4           0.096    93.276   M4            262.884   93.276    0.288
325  data      M4           0.096    93.564   M4            262.884   93.564    0.288
326  data      M4           0.096    93.852   M4            262.884   93.852    0.288
327  data      M4           0.096    94.092   M4            262.884   94.092    0.240
328  data      M4           0.096    94.380   M4            262.884   94.380    0.288
329  data      M4           0.096    94.668   M4            262.884   94.668    0.288
330  data      M4           0.096    94.956   M4            262.884   94.956    0.288
331  data      M4           0.096    95.244   M4            262.884   95.244    0.288
332  data      M4           0.096    95.532   M4            262.884   95.532    0.288
333  data      M4           0.096    95.820   M4            262.884   95.820    0.288
334  data      M4           0.096    96.060   M4            262.884   96.060    0.240
335  data      M4           0.096    96.348   M4            262.884   96.348    0.288
336  data      M4           0.096    96.636   M4            262.884   96.636    0.288
337  data      M4           0.096    96.924   M4            262.884   96.924    0.288
338  data      M4           0.096    97.212   M4            262.884   97.212    0.288
339  data      M4           0.096    97.500   M4            262.884   97.500    0.288
340  data      M4           0.096    97.788   M4            262.884   97.788    0.288
341  data      M4           0.096    98.028   M4            262.884   98.028    0.240
342  data      M4           0.096    98.316   M4            262.884   98.316    0.288
343  data      M4           0.096    98.604   M4            262.884   98.604    0.288
344  data      M4           0.096    98.892   M4            262.884   98.892    0.288
345  data      M4           0.096    99.180   M4            262.884   99.180    0.288
346  data      M4           0.096    99.468   M4            262.884   99.468    0.288
347  data      M4           0.096    99.708   M4            262.884   99.708    0.240
348  data      M4           0.096    99.996   M4            262.884   99.996    0.288
349  data      M4           0.096    100.284  M4            262.884   100.284   0.288
350  data      M4           0.096    100.572  M4            262.884   100.572   0.288
351  data      M4           0.096    100.860  M4            262.884   100.860   0.288
352  data      M4           0.096    101.148  M4            262.884   101.148   0.288
353  data      M4           0.096    101.436  M4            262.884   101.436   0.288
354  data      M4           0.096    101.676  M4            262.884   101.676   0.240
355  data      M4           0.096    101.964  M4            262.884   101.964   0.288
356  data      M4           0.096    102.252  M4            262.884   102.252   0.288
357  data      M4           0.096    102.540  M4            262.884   102.540   0.288
358  data      M4           0.096    102.828  M4            262.884   102.828   0.288
359  data      M4           0.096    103.116  M4            262.884   103.116   0.288
360  data      M4           0.096    103.404  M4            262.884   103.404   0.288
361  data      M4           0.096    103.644  M4            262.884   103.644   0.240
362  data      M4           0.096    103.932  M4            262.884   103.932   0.288
363  data      M4           0.096    104.220  M4            262.884   104.220   0.288
364  data      M4           0.096    104.508  M4            262.884   104.508   0.288
365  data      M4           0.096    104.796  M4            262.884   104.796   0.288
366  data      M4           0.096    105.084  M4            262.884   105.084   0.288
367  data      M4           0.096    105.324  M4            262.884   105.324   0.240
368  data      M4           0.096    105.612  M4            262.884   105.612   0.288
369  data      M4           0.096    105.900  M4            262.884   105.900   0.288
370  data      M4           0.096    106.188  M4            262.884   106.188   0.288
371  data      M4           0.096    106.476  M4            262.884   106.476   0.288
372  data      M4           0.096    106.764  M4            262.884   106.764   0.288
373  data      M4           0.096    107.052  M4            262.884   107.052   0.288
374  data      M4           0.096    107.292  M4            262.884   107.292   0.240
375  data      M4           0.096    107.580  M4            262.884   107.580   0.288
376  data      M4           0.096    107.868  M4            262.884   107.868   0.288
377  data      M4           0.096    108.156  M4            262.884   108.156   0.288
378  data      M4           0.096    108.444  M4            262.884   108.444   0.288
379  data      M4           0.096    108.732  M4            262.884   108.732   0.288
380  data      M4           0.096    109.020  M4            262.884   109.020   0.288
381  data      M4           0.096    109.260  M4            262.884   109.260   0.240
382  data      M4           0.096    109.548  M4            262.884   109.548   0.288
383  data      M4           0.096    109.836  M4            262.884   109.836   0.288
384  data      M4           0.096    110.124  M4            262.884   110.124   0.288
385  data      M4           0.096    110.412  M4            262.884   110.412   0.288
386  data      M4           0.096    110.700  M4            262.884   110.700   0.288
387  data      M4           0.096    110.940  M4            262.884   110.940   0.240
388  data      M4           0.096    111.228  M4            262.884   111.228   0.288
389  data      M4           0.096    111.516  M4            262.884   111.516   0.288
390  data      M4           0.096    111.804  M4            262.884   111.804   0.288
391  data      M4           0.096    112.092  M4            262.884   112.092   0.288
392  data      M4           0.096    112.380  M4            262.884   112.380   0.288
393  data      M4           0.096    112.668  M4            262.884   112.668   0.288
394  data      M4           0.096    112.908  M4            262.884   112.908   0.240
395  data      M4           0.096    113.196  M4            262.884   113.196   0.288
396  data      M4           0.096    113.484  M4            262.884   113.484   0.288
397  data      M4           0.096    113.772  M4            262.884   113.772   0.288
398  data      M4           0.096    114.060  M4            262.884   114.060   0.288
399  data      M4           0.096    114.348  M4            262.884   114.348   0.288
400  data      M4           0.096    114.636  M4            262.884   114.636   0.288
401  data      M4           0.096    114.876  M4            262.884   114.876   0.240
402  data      M4           0.096    115.164  M4            262.884   115.164   0.288
403  data      M4           0.096    115.452  M4            262.884   115.452   0.288
404  data      M4           0.096    115.740  M4            262.884   115.740   0.288
405  data      M4           0.096    116.028  M4            262.884   116.028   0.288
406  data      M4           0.096    116.316  M4            262.884   116.316   0.288
407  data      M4           0.096    116.556  M4            262.884   116.556   0.240
408  data      M4           0.096    116.844  M4            262.884   116.844   0.288
409  data      M4           0.096    117.132  M4            262.884   117.132   0.288
410  data      M4           0.096    117.420  M4            262.884   117.420   0.288
411  data      M4           0.096    117.708  M4            262.884   117.708   0.288
412  data      M4           0.096    117.996  M4            262.884   117.996   0.288
413  data      M4           0.096    118.284  M4            262.884   118.284   0.288
414  data      M4           0.096    118.524  M4            262.884   118.524   0.240
415  data      M4           0.096    118.812  M4            262.884   118.812   0.288
416  data      M4           0.096    119.100  M4            262.884   119.100   0.288
417  data      M4           0.096    119.388  M4            262.884   119.388   0.288
418  data      M4           0.096    119.676  M4            262.884   119.676   0.288
419  data      M4           0.096    119.964  M4            262.884   119.964   0.288
420  data      M4           0.096    120.252  M4            262.884   120.252   0.288
421  data      M4           0.096    120.492  M4            262.884   120.492   0.240
422  data      M4           0.096    120.780  M4            262.884   120.780   0.288
423  data      M4           0.096    121.068  M4            262.884   121.068   0.288
424  data      M4           0.096    121.356  M4            262.884   121.356   0.288
425  data      M4           0.096    121.644  M4            262.884   121.644   0.288
426  data      M4           0.096    121.932  M4            262.884   121.932   0.288
427  data      M4           0.096    122.172  M4            262.884   122.172   0.240
428  data      M4           0.096    122.460  M4            262.884   122.460   0.288
429  data      M4           0.096    122.748  M4            262.884   122.748   0.288
430  data      M4           0.096    123.036  M4            262.884   123.036   0.288
431  data      M4           0.096    123.324  M4            262.884   123.324   0.288
432  data      M4           0.096    123.612  M4            262.884   123.612   0.288
433  data      M4           0.096    123.900  M4            262.884   123.900   0.288
434  data      M4           0.096    124.140  M4            262.884   124.140   0.240
435  data      M4           0.096    124.428  M4            262.884   124.428   0.288
436  data      M4           0.096    124.716  M4            262.884   124.716   0.288
437  data      M4           0.096    125.004  M4            262.884   125.004   0.288
438  data      M4           0.096    125.292  M4            262.884   125.292   0.288
439  data      M4           0.096    125.580  M4            262.884   125.580   0.288
440  data      M4           0.096    125.868  M4            262.884   125.868   0.288
441  data      M4           0.096    126.108  M4            262.884   126.108   0.240
442  data      M4           0.096    126.396  M4            262.884   126.396   0.288
443  data      M4           0.096    126.684  M4            262.884   126.684   0.288
444  data      M4           0.096    126.972  M4            262.884   126.972   0.288
445  data      M4           0.096    127.260  M4            262.884   127.260   0.288
446  data      M4           0.096    127.548  M4            262.884   127.548   0.288
447  data      M4           0.096    127.788  M4            262.884   127.788   0.240
448  data      M4           0.096    128.076  M4            262.884   128.076   0.288
449  data      M4           0.096    128.364  M4            262.884   128.364   0.288
450  data      M4           0.096    128.652  M4            262.884   128.652   0.288
451  data      M4           0.096    128.940  M4            262.884   128.940   0.288
452  data      M4           0.096    129.228  M4            262.884   129.228   0.288
453  data      M4           0.096    129.516  M4            262.884   129.516   0.288
454  data      M4           0.096    129.756  M4            262.884   129.756   0.240
455  data      M4           0.096    130.044  M4            262.884   130.044   0.288
456  data      M4           0.096    130.332  M4            262.884   130.332   0.288
457  data      M4           0.096    130.620  M4            262.884   130.620   0.288
458  data      M4           0.096    130.908  M4            262.884   130.908   0.288
459  data      M4           0.096    131.196  M4            262.884   131.196   0.288
460  data      M4           0.096    131.436  M4            262.884   131.436   0.240
461  data      M4           0.096    131.724  M4            262.884   131.724   0.288
462  data      M4           0.096    132.012  M4            262.884   132.012   0.288
463  data      M4           0.096    132.300  M4            262.884   132.300   0.288
464  data      M4           0.096    132.588  M4            262.884   132.588   0.288
465  data      M4           0.096    132.876  M4            262.884   132.876   0.288
466  data      M4           0.096    133.164  M4            262.884   133.164   0.288
467  data      M4           0.096    133.404  M4            262.884   133.404   0.240
468  data      M4           0.096    133.692  M4            262.884   133.692   0.288
469  data      M4           0.096    133.980  M4            262.884   133.980   0.288
470  data      M4           0.096    134.268  M4            262.884   134.268   0.288
471  data      M4           0.096    134.556  M4            262.884   134.556   0.288
472  data      M4           0.096    134.844  M4            262.884   134.844   0.288
473  data      M4           0.096    135.132  M4            262.884   135.132   0.288
474  data      M4           0.096    135.372  M4            262.884   135.372   0.240
475  data      M4           0.096    135.660  M4            262.884   135.660   0.288
476  data      M4           0.096    135.948  M4            262.884   135.948   0.288
477  data      M4           0.096    136.236  M4            262.884   136.236   0.288
478  data      M4           0.096    136.524  M4            262.884   136.524   0.288
479  data      M4           0.096    136.812  M4            262.884   136.812   0.288
480  data      M4           0.096    137.052  M4            262.884   137.052   0.240
481  data      M4           0.096    137.340  M4            262.884   137.340   0.288
482  data      M4           0.096    137.628  M4            262.884   137.628   0.288
483  data      M4           0.096    137.916  M4            262.884   137.916   0.288
484  data      M4           0.096    138.204  M4            262.884   138.204   0.288
485  data      M4           0.096    138.492  M4            262.884   138.492   0.288
486  data      M4           0.096    138.780  M4            262.884   138.780   0.288
487  data      M4           0.096    139.020  M4            262.884   139.020   0.240
488  data      M4           0.096    139.308  M4            262.884   139.308   0.288
489  data      M4           0.096    139.596  M4            262.884   139.596   0.288
490  data      M4           0.096    139.884  M4            262.884   139.884   0.288
491  data      M4           0.096    140.172  M4            262.884   140.172   0.288
492  data      M4           0.096    140.460  M4            262.884   140.460   0.288
493  data      M4           0.096    140.748  M4            262.884   140.748   0.288
494  data      M4           0.096    140.988  M4            262.884   140.988   0.240
495  data      M4           0.096    141.276  M4            262.884   141.276   0.288
496  data      M4           0.096    141.564  M4            262.884   141.564   0.288
497  data      M4           0.096    141.852  M4            262.884   141.852   0.288
498  data      M4           0.096    142.140  M4            262.884   142.140   0.288
499  data      M4           0.096    142.428  M4            262.884   142.428   0.288
500  data      M4           0.096    142.668  M4            262.884   142.668   0.240
501  data      M4           0.096    142.956  M4            262.884   142.956   0.288
502  data      M4           0.096    143.244  M4            262.884   143.244   0.288
503  data      M4           0.096    143.532  M4            262.884   143.532   0.288
504  data      M4           0.096    143.820  M4            262.884   143.820   0.288
505  data      M4           0.096    144.108  M4            262.884   144.108   0.288
506  data      M4           0.096    144.396  M4            262.884   144.396   0.288
507  data      M4           0.096    144.636  M4            262.884   144.636   0.240
508  data      M4           0.096    144.924  M4            262.884   144.924   0.288
509  data      M4           0.096    145.212  M4            262.884   145.212   0.288
510  data      M4           0.096    145.500  M4            262.884   145.500   0.288
511  data      M4           0.096    145.788  M4            262.884   145.788   0.288
512  sideband  M4           0.096    146.076  M4            262.884   146.076   0.288
513  sideband  M4           0.096    146.364  M4            262.884   146.364   0.288
514  sideband  M4           0.096    146.604  M4            262.884   146.604   0.240
515  sideband  M4           0.096    146.892  M4            262.884   146.892   0.288
516  sideband  M4           0.096    147.180  M4            262.884   147.180   0.288
517  sideband  M4           0.096    147.468  M4            262.884   147.468   0.288
518  sideband  M4           0.096    147.756  M4            262.884   147.756   0.288
519  sideband  M4           0.096    148.044  M4            262.884   148.044   0.288
520  sideband  M4           0.096    148.284  M4            262.884   148.284   0.240
521  sideband  M4           0.096    148.572  M4            262.884   148.572   0.288
522  sideband  M4           0.096    148.860  M4            262.884   148.860   0.288
523  sideband  M4           0.096    149.148  M4            262.884   149.148   0.288
524  sideband  M4           0.096    149.436  M4            262.884   149.436   0.288
525  sideband  M4           0.096    149.724  M4            262.884   149.724   0.288
526  sideband  M4           0.096    150.012  M4            262.884   150.012   0.288
527  sideband  M4           0.096    150.252  M4            262.884   150.252   0.240
528  sideband  M4           0.096    150.540  M4            262.884   150.540   0.288
529  sideband  M4           0.096    150.828  M4            262.884   150.828   0.288
530  sideband  M4           0.096    151.116  M4            262.884   151.116   0.288
531  sideband  M4           0.096    151.404  M4            262.884   151.404   0.288
532  sideband  M4           0.096    151.692  M4            262.884   151.692   0.288
533  sideband  M4           0.096    151.980  M4            262.884   151.980   0.288
534  sideband  M4           0.096    152.220  M4            262.884   152.220   0.240
535  sideband  M4           0.096    152.508  M4            262.884   152.508   0.288
536  sideband  M4           0.096    152.796  M4            262.884   152.796   0.288
537  sideband  M4           0.096    153.084  M4            262.884   153.084   0.288
538  sideband  M4           0.096    153.372  M4            262.884   153.372   0.288
539  sideband  M4           0.096    153.660  M4            262.884   153.660   0.288
540  sideband  M4           0.096    153.900  M4            262.884   153.900   0.240
541  sideband  M4           0.096    154.188  M4            262.884   154.188   0.288
542  sideband  M4           0.096    154.476  M4            262.884   154.476   0.288
543  sideband  M4           0.096    154.764  M4            262.884   154.764   0.288
544  sideband  M4           0.096    155.052  M4            262.884   155.052   0.288
545  sideband  M4           0.096    155.340  M4            262.884   155.340   0.288
546  sideband  M4           0.096    155.628  M4            262.884   155.628   0.288
547  sideband  M4           0.096    155.868  M4            262.884   155.868   0.240
548  sideband  M4           0.096    156.156  M4            262.884   156.156   0.288
549  sideband  M4           0.096    156.444  M4            262.884   156.444   0.288
550  sideband  M4           0.096    156.732  M4            262.884   156.732   0.288
551  sideband  M4           0.096    157.020  M4            262.884   157.020   0.288
552  sideband  M4           0.096    157.308  M4            262.884   157.308   0.288
553  sideband  M4           0.096    157.596  M4            262.884   157.596   0.288
554  sideband  M4           0.096    157.836  M4            262.884   157.836   0.240
555  sideband  M4           0.096    158.124  M4            262.884   158.124   0.288
556  sideband  M4           0.096    158.412  M4            262.884   158.412   0.288
557  sideband  M4           0.096    158.700  M4            262.884   158.700   0.288
558  sideband  M4           0.096    158.988  M4            262.884   158.988   0.288
559  sideband  M4           0.096    159.276  M4            262.884   159.276   0.288
560  sideband  M4           0.096    159.516  M4            262.884   159.516   0.240
561  sideband  M4           0.096    159.804  M4            262.884   159.804   0.288
562  sideband  M4           0.096    160.092  M4            262.884   160.092   0.288
563  sideband  M4           0.096    160.380  M4            262.884   160.380   0.288
564  sideband  M4           0.096    160.668  M4            262.884   160.668   0.288
565  sideband  M4           0.096    160.956  M4            262.884   160.956   0.288
566  sideband  M4           0.096    161.244  M4            262.884   161.244   0.288
567  sideband  M4           0.096    161.484  M4            262.884   161.484   0.240
568  sideband  M4           0.096    161.772  M4            262.884   161.772   0.288
569  sideband  M4           0.096    162.060  M4            262.884   162.060   0.288
570  sideband  M4           0.096    162.348  M4            262.884   162.348   0.288
571  sideband  M4           0.096    162.636  M4            262.884   162.636   0.288
572  sideband  M4           0.096    162.924  M4            262.884   162.924   0.288
573  sideband  M4           0.096    163.212  M4            262.884   163.212   0.288
574  sideband  M4           0.096    163.452  M4            262.884   163.452   0.240
575  sideband  M4           0.096    163.740  M4            262.884   163.740   0.288
===  ========  ===========  =======  =======  ============  ========  ========  =====

.. end pass-through pin table
