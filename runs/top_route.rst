.. ============================================================================
.. top_route.rst : top level through global routing, the passage
.. ============================================================================

=========================================
Run record: top level and its passage
=========================================

1. Trials on the first partition
================================

The top went from placement through the clock tree to global routing on
the views of the first routed partition (part-route-1). Each trial below
changed one cause of the overflow, all of it in the passage below the
monitor keep-out (x 1,500 to 2,000 um, y 950 to 1,110 um), with a few
gcells in the 10 um strip above it.

The following table gives the trials.

===========  ==============================================  =============================================
Run          Change                                          Global routing
===========  ==============================================  =============================================
top-grt-1    configuration unit in a passage region          2,929 overflowing gcells at iteration 20, stopped
top-grt-2    configuration unit free                         it settled mid-band (median x 1,565 um), stopped
top-grt-3    configuration unit with the front ends,         41 gcells over after 30 extra iterations,
             42 unread partition inputs tied                 GRT failed
top-grt-4    read data merged per partition pair             1 gcell over, then GRT-0183 (heap underflow)
                                                             in the incremental route after repair
===========  ==============================================  =============================================

On top-grt-3's placement, 563 nets crossed the keep-out's width: ingress
data to the east partitions (128), the crossbar's routes (96), read data
(64, 32 after top-grt-4), playout data of the west partitions (64), ingress
time stamps (56), and some 150 others. The passage's 150 um give about 620
horizontal tracks on Metal3 and Metal5, fewer where the rails' via stacks to
the TopMetal1 straps stand in them.

For the run on the second partition, the band's rows stop at the
keep-out's width all the way down, so that the passage holds no cells and
no rail vias, only the crossing buses. The reference-time counter, which
had a passage region in the first placement, is placed by its connections
(a region for it alone below the keep-out failed global placement with
GPL-0301 and GPL-0305).
