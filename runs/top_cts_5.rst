================================================================================
Top clock tree at a target density of 0.8
================================================================================

The top placed at a target density of 0.8 in run ``top_place_5`` (commit
2008dc1, slice and reset RTL of run ``top_slices_2``) was taken through its
clock tree and the test-mode hold repair with ``make NUM_CORES=4``, against
the routed partition of run ``part_route_3`` (views of the slow and fast
corner, each read under its own library name). The stage took 8,303 s on
four threads, beside a detailed route of the top and a sign-off run of the
partition.

The tree corrections acted as before. The gated branches were brought to
the registers' mean latency, and each partition clock pin to that mean less
the middle of the partition's insertion delays:

::

    [INFO FLW-0065] 45 of 96 clock gates delayed by 54 buffers toward 765.9 ps
    [INFO FLW-0066] u_part0 clock pin 535.1 ps, was 406.1, target 523.5, 6 delay buffers, slew 24.3 ps
    [INFO FLW-0066] u_part3 clock pin 516.6 ps, was 416.2, target 523.5, 3 delay buffers, slew 24.3 ps
    [INFO RSZ-0046] Found 4975 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6616 hold buffers.
    worst slack max -4.3
    tns max -13.0
    worst slack min 14.5

The worst endpoints after repair are a ``u_part5`` pin (-4.3 ps), the
solver's multiplier unit (-2.8 ps) and the egress register (-2.3 ps). The
following table compares the trees of the two placements.

==========================  ===================  ===================
Item                        Density 0.6          Density 0.8
                            (``top_route_4``)    (this run)
==========================  ===================  ===================
worst setup after repair    -206.4 ps            -4.3 ps
TNS after repair            -276.2 ns            -13.0 ps
hold after repair           -52.9 ps             +14.5 ps
hold buffers                119                  6,616
test-mode hold buffers      27                   21
==========================  ===================  ===================

At density 0.6 hold repair stopped early (RSZ-0064), since most paths with
a hold miss also had a setup miss. Global routing of this database was
running when this was written. Detailed routing, the final database and
sign-off were not run.
