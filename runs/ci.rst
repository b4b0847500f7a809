Continuous integration
======================

CI runs ``.ci/run`` in a clean clone. The script checks that the tools are installed, fails if one is missing,
creates ``build/`` and calls ``make ci`` with ``THREADS=8`` unless you set ``THREADS``. ``make ci`` runs the
project's checks on their bad inputs, the sign-off bench, coverage, the mutants and the lane enable ECO's function
checks side by side, the tile and the top through placement, early sign-off of each level on the database that CI
placed, and the floorplan and target checks, and prints the time of every step. To reproduce a dry run, call ``.ci/run`` from a fresh clone with an empty ``HOME``.

Dry runs
--------

The specification aims at 20 minutes. A dry run on a clean clone of commit 9dd608a with ``.ci/run``'s default
``THREADS=8`` on an otherwise idle machine passed in 812 s (13.5 minutes), within that aim. Later dry runs with
the machine shared took 918 to 1,431 s. Every dry run below passed. The times are in seconds, and a dash marks
a time that was not recorded.

=======  =======  ====================================  ======  ==========  ==============  ==============
Commit   THREADS  Beside it                             Total   Bad inputs  Bench,          Flow and early
                                                                            coverage and    steps
                                                                            mutants
=======  =======  ====================================  ======  ==========  ==============  ==============
9dd608a  8        nothing                               812     84          410             318
a77890f  4        the top's detailed route              1,418   --          --              --
79141b1  4        A008's tile sign-off and top build    1,286   115         665             see below
5beab24  4        P029 and F008                         1,600   174         739             625
204472f  8        nothing                               790     72          383             335
69c9fcb  4        the top's route and timing ECO, and   2,729   160         824             1,087
                  the lane enable ECO's first route
c874825  8        the lane enable ECO's test route      1,649   133         861             655
ff3cca1  8        nothing but the machine's idle runs   1,647   145         813             689
6623831  4        the tile's sign-off and the top's     1,455   86          966             403
                  build to detailed route
c1f2fd4  4        two repair sessions of the top's      1,780   88          981             711
                  route
b63b150  4        the tile's sign-off run P037          1,501   80          996             425
=======  =======  ====================================  ======  ==========  ==============  ==============

On 79141b1 (the README then gave A007's figures) the run had an empty ``HOME``. Its flow and early steps were
timed one by one: the tile's placement 155 s, the top's synthesis and placement 236 s, early sign-off 53 s and
the remaining checks 62 s. CI on 5beab24 includes the ECO driver's self-test, and 204472f holds the records of
A009. The run on 204472f also had an empty ``HOME``.

A further dry run passed in 1,265 s. Its commit was not recorded. The figure entered the README with commit
06f1743.

On 69c9fcb the lane enable ECO's function checks (``make bench-lane-enable``) ran as a step of their own after
the other sign-off runs and took 658 s, most of it the Verilator build of the patched bench. Commit 970be0e
moves them beside the other three, each run on half the thread count. On c874825, with ``.ci/run``'s default
``THREADS=8`` and an empty ``HOME``, the four side-by-side runs took 861 s (the lane enable bench 742 s of it),
and the whole run 1,649 s (27.5 minutes), over the 20-minute aim with the machine shared.

On ff3cca1, the last change to the ECO script before release 1.3's records, CI with ``THREADS=8`` and an empty
``HOME`` passed in 1,647 s with nothing else running, the four side-by-side runs 813 s: the lane enable bench's
Verilator build keeps CI over its 20-minute aim.

From 6623831 the top's early sign-off runs on ``4_place.odb`` after ``place-aed_top``, as the tile's does. On
6623831 it passed lock, placement, constrained, exceptions and sdc at both levels in 44 s, and on c1f2fd4 in
49 s. Both runs had an empty ``HOME``.
