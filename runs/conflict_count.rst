Conflict count of the line cache read windows
=============================================

Four lanes on one output row touch three source rows as soon as the local slope
is above zero, and rows r and r+2 share a row bank. The plan gives each of the
eight cache macros a tagged read window of the last words it read, and fixes
the window depth and the bank map from this count. The count was run on the
reference model with the fixed-point evaluator:

::

   python3 model/conflicts.py --depths 0,2,3 --maps rows,blocks
   python3 model/conflicts.py --depths 2 --window cache
   python3 model/conflicts.py --depths 2 --lanes 2

Counting rules
--------------

A group of four pixels is one read step (two steps at two lanes). Every lane
reads the words of its four clamped luma taps, and every pixel pair reads the
words of the even pixel's chroma taps. A border pixel reads no luma, a pair
whose even pixel is a border pixel reads no chroma, and the groups of an empty
unit read nothing. Each macro keeps the last words it read, oldest out first,
and a hit does not refresh a word. A tag never matches a word of another
unit, so a reused half cannot hit a stale word. A step takes as many passes as
the largest number of missing words in any one macro, and at least one.

The cycle estimate adds, to one cycle for each pass, the waits for the fill and
for the check. The evaluator takes a point every 8 cycles (grid rows 0 and 1,
then 5 or 25 points a tile and one node of the row two below), and a tile is
checked only once the lanes have finished the tile three before it. A unit's
requests go out one a cycle once its tile is checked and its half is free, the
source answers 16 cycles after each request with one beat a cycle, and a unit's
first group waits for its last beat. The frame start counts 16 cycles for the
start crossing, and the end adds the 6 cycles of the pipeline.

Results
-------

Four lanes, 16,384 groups per view. "Conflicts" counts the groups that take
more than one pass, and "start" the cycles before the first group.

==========  =====  =====  =====  ======  =====  =========  ======  =====  ======  ======  ======
view        slope  scale  split  map     depth  conflicts  extra   start  fill    cycles  px/l/c
==========  =====  =====  =====  ======  =====  =========  ======  =====  ======  ======  ======
workload    3.6    1.00   14     rows    0      2,921      2,921   379    827     20,517  0.799
workload    3.6    1.00   14     rows    2      591        591     379    1,175   18,535  0.884
workload    3.6    1.00   14     rows    3      141        141     379    1,195   18,105  0.905
workload    3.6    1.00   14     blocks  2      0          0       379    1,214   17,983  0.911
slope 0     0.0    1.00   11     rows    0      2,221      2,221   379    768     19,758  0.829
slope 0     0.0    1.00   11     rows    2      454        454     379    945     18,168  0.902
slope 0     0.0    1.00   11     rows    3      172        172     379    945     17,886  0.916
slope 0     0.0    1.00   11     blocks  2      0          0       379    949     17,718  0.925
slope 10    10.0   1.00   27     rows    0      7,842      7,842   438    1,401   26,071  0.628
slope 10    10.0   1.00   27     rows    2      1,474      1,474   438    2,763   21,065  0.778
slope 10    10.0   1.00   27     rows    3      431        431     438    2,900   20,159  0.813
slope 10    10.0   1.00   27     blocks  2      0          0       438    2,957   19,785  0.828
slope 20    20.0   1.00   44     rows    0      14,865     14,865  409    1,638   33,302  0.492
slope 20    20.0   1.00   44     rows    2      2,871      2,871   409    4,908   24,578  0.667
slope 20    20.0   1.00   44     rows    3      1,236      1,236   409    5,590   23,625  0.694
slope 20    20.0   1.00   44     blocks  2      35         35      409    5,877   22,711  0.721
rot90       97.1   1.00   14     rows    0      16,384     30,796  352    269     47,807  0.343
rot90       97.1   1.00   14     rows    2      16,384     19,057  352    801     36,600  0.448
rot90       97.1   1.00   14     rows    3      16,384     19,050  352    803     36,595  0.448
rot90       97.1   1.00   14     blocks  2      3,393      3,393   352    1,763   21,898  0.748
minify 2    3.6    2.00   64     rows    0      6,190      6,190   484    21,813  44,877  0.365
minify 2    3.6    2.00   64     rows    2      2,163      2,163   484    25,537  44,574  0.368
minify 2    3.6    2.00   64     rows    3      680        680     484    26,893  44,447  0.369
minify 2    3.6    2.00   64     blocks  2      2,551      2,551   484    25,143  44,568  0.368
==========  =====  =====  =====  ======  =====  =========  ======  =====  ======  ======  ======

The slope views are the workload view turned about its own axis until the
local slope at the crop's center is the stated one. The rot90 view is turned
by 90 degrees and "minify 2" halves the focal length. "blocks" is the
alternative map with a 4x2 luma block (or a 2x2 block of chroma pairs) in each
word, counted with the same fill and capacity as the planned map, which it
would not quite have. Depth 3 of the block map gives the same figures as depth
2 except at 20 degrees (27 conflicts), at 90 degrees (3,094) and under
minification (2,004). Without any window the block map still has no conflict
on the workload and at 10 degrees.

The line cache as built keeps, in each macro, its output word and one saved
word. When both hit and a third word is missing it spends a pass more, and a
saved word that hits while the output word does not is kept. Counted with that
rule (``--window cache``), the planned map gives:

==========  =========  ======  ======  ======
view        conflicts  extra   cycles  px/l/c
==========  =========  ======  ======  ======
workload    684        684     18,609  0.880
slope 0     518        518     18,222  0.899
slope 10    1,792      1,792   21,283  0.770
slope 20    3,054      3,054   24,633  0.665
rot90       16,384     19,057  36,600  0.448
minify 2    2,601      2,601   44,618  0.367
==========  =========  ======  ======  ======

At two lanes the planned map at depth 2 gives 0.974 on the workload, 0.947 at
10 degrees, 0.923 at 20 degrees, 0.885 at 90 degrees and 0.714 under
minification.

Causes
------

Without windows, 18% of the workload's groups conflict and the figure is
0.799, below the limit of 0.82. The conflicts come from groups that span three
source rows, and at a 10 degree slope they reach 48% of the groups, close to
the design review's figure (R3). With two words per window most of them hit,
because the next group along the row reads the same rows again. Of the 591
that remain, 202 are the first group of a leaf row, whose window still holds
the words from the far end of the row above. The rest are groups further along
whose taps move into a new row and a new word at once.

Fill waits are the larger loss. At unit scale a 32x32 tile's box holds 16
to 19 row pairs, which fit a half with 3 word pairs and overflow it with 4
(68 to 76 entries). All 14 split tiles of the workload split this way, and
none for curvature (its largest miss is 0.33 pixel against the 0.5 pixel
threshold). A 16x16 child gives 64 groups of output while its fill takes 16
cycles and 68 beats on average, so each of the 56 children waits about 20
cycles. At 20 degrees the boxes are wider still and the waits dominate in
every configuration.

Decision
--------

The planned map with two-word windows meets the limit on the workload: 0.884
estimated, with 591 conflict cycles and 1,175 fill-wait cycles (10.8% of the
ideal 16,384 cycles) against the 15% budget, and a frame start of 379 cycles
(2.3%) against 3%. With the line cache's own window rule the estimate is
0.880. The plan's depth and map stand. A third word per window adds 2.4%
(0.905) for 8 more 64-bit words with tags. The block map removes every
conflict on the workload and at 10 degrees and lifts the 90 degree view from
0.45 to 0.75, but it needs masked writes and new footprint and address rules,
and it does nothing for the fill-bound views.

At a 10 degree slope the planned map misses 0.82 at either depth (0.778 and
0.813) and only the block map makes it (0.828). At 20 degrees every
configuration misses, because the fill waits dominate. The limit is stated for
the workload only, so this is recorded and not fixed.

Not checked
-----------

The estimate is not a cycle simulation. It leaves out the evaluator's pipeline
latency, tile setup's shadow registers, the one-cycle delay of the stall cause
flops and any back-pressure on ``src_req_ready``. The bench's
``pixels_per_lane_cycle`` figure on the workload case is the measurement that
counts. The block map was counted for reads only.

Count again after the address rule and the workload moved
---------------------------------------------------------

The tables above were counted before two changes. The cache address now counts
row and word pairs from the footprint's own first row and word, so a bank holds
``ceil(rows / 2)`` by ``ceil(words / 2)`` entries, and most unit-scale tiles
fit a half as one unit. With that, no tile of the central crop splits, so the
workload's crop moved 192 pixels along its row, with the focal length solved
again for unit scale there, until 19 of its 64 tiles split (see the
specification, section Workload). The same commands then give, for the
planned bank map at four lanes:

==========  =====  =====  =====  =====  =========  =====  ======  ======
view        slope  scale  split  depth  conflicts  start  fill    px/l/c
==========  =====  =====  =====  =====  =========  =====  ======  ======
workload    -4.1   1.00   19     0      2,561      404    940     0.807
workload    -4.1   1.00   19     2      442        404    1,042   0.896
workload    -4.1   1.00   19     3      154        404    1,054   0.910
slope 10    10.0   1.00   45     2      665        453    4,370   0.749
slope 20    20.0   1.01   52     2      1,796      484    5,894   0.667
rot90       108.8  0.98   21     2      13,337     458    511     0.494
minify 2    -11.1  1.43   63     2      2,836      524    22,476  0.388
==========  =====  =====  =====  =====  =========  =====  ======  ======

With the line cache's own window rule (``--window cache``) the workload gives
454 conflicts and 0.896. The decision stands: two-word windows, the planned
map. Without windows the workload would miss the limit (0.807). The bench's
measured figure on the RTL is 0.8696 at four lanes and 0.9666 at two, the
second with half the output rate, so conflicts and fill waits weigh half as
much per lane cycle.
