.. ===========================================================================
.. README.rst   Table of runs
.. ===========================================================================

==================
Queenfish-ICE runs
==================

Each run that decided something has a record in this folder. The runs are
listed in the following table. Slack is setup slack at SS, with parasitics
estimated from placement and ideal clocks for a placed run, and from the
global route with the clock tree for runs R06 and R09. Run R10's slack is
the sign-off command's, with its own extraction, R11's is the flow's
after repair at the tree, with placement estimates, and R12's comes from
the global route. R13's, R15's, R16's, R17's, R20's, R21's, R25's, R28's, R29's, R30's and R31's figures are the sign-off command's. R32's and R33's are the flow's, after its repair at global route and at the tree, and R34's and R35's the sign-off command's. Hold is timed only
after the tree. The DRC column is the router's marker count after its last
pass.

The views for chip integration were first written and read back on R10's
database, and have a record of their own (R10 hand-off views). Run R23
wrote them again on R20's database with an early (minimum-delay) Liberty
view at each corner beside the late one.

``signoff.csv`` in this folder is generated: ``signoff run --record``,
with ``--only`` the checks whose figures it holds, wrote it on R34's
database, whose stages up to the finished block run R35 repeats (run
record R34, section 6; its hold figure is R34's -5.2 ps, before R35's
ECO), and the command's check ``record`` holds later runs to it. Before
that it held the figures of a whole run of its own on R29's database,
the release run of Release 1.3 (run record R29, section 7), and before
that those of a whole run of its own on R25's database (run record R25, section 7), and
before that those of a second whole run on R16's database (run record
R16, section 6).

.. table::

   ===== ============= ================== ========== ========== ====== ================= ====== ==================
   Run   RTL commit    Stage reached      WNS (ps)   TNS (ns)   Hold   Overflow          DRC    Area (um2)
   ===== ============= ================== ========== ========== ====== ================= ====== ==================
   R01   28f913f,      synthesis          \-         \-         \-     \-                \-     25,928 (12 lanes),
         5a1f136                                                                                 24,755 (11 lanes)
   R02   5a1f136       floorplan repair,  -118       -61        \-     \-                \-     \-
                       stopped
   R03   5a1f136       detailed placement -549       -399       \-     1.01 congestion   \-     27,552
                                                                       at placement
   R04   0b944be       detailed placement -191       -17.5      \-     1.01 congestion   \-     29,302
                                                                       at placement
   R05   b57bb59       global placement,  -201       -69.1      \-     \-                \-     \-
                       stopped
   R06   0b944be       global route,      -249       -73.7      -79    0 at global route \-     \-
         (R04)         detailed route                           at FF
                       stopped
   R07   77bff6b       detailed placement -61        -2.0       \-     1.01 congestion   \-     28,924
                                                                       at placement
   R08   54c00f0       detailed placement -73        -2.8       -83    1.01 congestion   \-     28,391
                       (CI), clock tree   (-147                           at placement
                                          after the
                                          tree)
   R09   b8f8ac5       detailed placement -21        -0.13      \-     1.01 congestion   \-     28,582
         (frozen)                                                      at placement
                       global route       -116       -7.7       -79    0 at global route \-     \-
   R10   b8f8ac5       detailed route     -33        -0.24      -70    0 at global route 2,350  \-
         (frozen)      (3 passes), GDS,   (signoff)  (signoff)  at SS
                       whole sign-off
   R11   b8f8ac5       clock tree and     -25        \-         +14.7  \-                \-     \-
         (frozen)      repair (R10's      (flow)                (flow)
                       placement)
   R12   b8f8ac5       global route       -41        -5.0       -7.6   0 at global route \-     \-
         (frozen)      (grid fix and                            at FF
                       R11 tree)
   R13   b8f8ac5       make signoff from  +7.6       0.00       -8.6   0 at global route 0      24,166
         (frozen)      a clean checkout:  (signoff)  (signoff)  at FF
                       GDS, ECO stage,
                       whole sign-off
   R14   b8f8ac5       global placement   \-         \-         \-     \-                \-     \-
         (frozen)      (CI, 28.6 min at
                       4 threads)
   R15   b8f8ac5       make signoff from  +1.1       0.00       -7.2   0 at global route 0      24,081
         (frozen)      a clean checkout   (signoff)  (signoff)  at FF
                       with the port
                       register fixes
   R16   b8f8ac5       make signoff from  +8.1       0.00       +8.3   0 at global route 0      24,081
         (frozen)      a clean checkout,  (signoff)  (signoff)  at FF
                       ECO stage run
                       three times;
                       SIGNOFF PASS
   R17   b8f8ac5       make signoff from  +8.1       0.00       +8.3   0 at global route 0      24,081
         (frozen)      a clean clone of   (signoff)  (signoff)  at FF
                       release commit
                       a99016a; SIGNOFF
                       PASS, R16's
                       figures
   R18   b8f8ac5       global route (R16  +0.11      \-         \-     0 at global route \-     \-
         (frozen)      to placement,      (flow)
                       output buffers
                       beside their pins)
   R19   b8f8ac5       global route (R18  +0.11      \-         \-     0 at global route \-     \-
         (frozen)      again from R17's   (flow)
                       placement), views
                       against the block
                       at global route
   R20   b8f8ac5       make signoff of    +7.0       0.00       +7.2   0 at global route 0      24,086
         (frozen)      main (output       (signoff)  (signoff)  at FF
                       buffers) from
                       R17's placement;
                       SIGNOFF PASS,
                       views pass
   R21   b8f8ac5       make signoff from  +7.0       0.00       +7.2   0 at global route 0      24,086
         (frozen)      a clean clone of   (signoff)  (signoff)  at FF
                       release commit
                       ba7cbb0; SIGNOFF
                       PASS, R20's
                       databases and
                       figures
   R22   b8f8ac5       global placement   \-         \-         \-     \-                \-     \-
         (frozen)      (CI without the
                       placer's timing
                       and routability
                       modes, 17.5 min)
   R23   b8f8ac5       hand-off views of  \-         \-         \-     \-                \-     \-
         (frozen)      R20's database
                       with early timing
                       views; views pass
   R24   b8f8ac5       make signoff of    \-         \-         \-     0 at global route 0      \-
         (frozen)      d336542 on a new
                       machine: R21's
                       databases; views
                       pass; SIGNOFF
                       PASS
   R25   b8f8ac5       make signoff from  +7.0       0.00       +7.2   0 at global route 0      24,086
         (frozen)      a clean clone of   (signoff)  (signoff)  at FF
                       release commit
                       8e4dda0 (Release
                       1.2); SIGNOFF
                       PASS, R21's
                       databases and
                       figures; views
                       pass
   R26   b8f8ac5       router's first     \-         \-         \-     \-                \-     \-
         (frozen)      pass on R25's
                       global route with
                       two malloc arenas,
                       stopped: same
                       memory, 6 to 9
                       times slower (R25
                       record, section 9)
   R27   b8f8ac5       router's first     \-         \-         \-     \-                \-     \-
         (frozen)      pass alone on
                       R25's global route
                       in clips of 3 and
                       of 14 cells: peak
                       43.0 and 26.2 GB
                       against R25's
                       47.8; memory held
                       a batch of clips
                       at a time
   R28   b8f8ac5       make signoff on    +9.7       0.00       +5.6   0 at global route 0      24,086
         (frozen)      ac41392 from the   (signoff)  (signoff)  at FF
                       route stage, first
                       three router
                       passes in clips of
                       14: SIGNOFF PASS,
                       router peak 28.6
                       GB, no swap used
   R29   b8f8ac5       make signoff from  +9.7       0.00       +5.6   0 at global route 0      24,086
         (frozen)      a clean clone of   (signoff)  (signoff)  at FF
                       release commit
                       760f221 (Release
                       1.3), swap file
                       off: SIGNOFF
                       PASS, R28's
                       databases and
                       figures, router
                       peak 29.0 GB;
                       views pass
   R30   b8f8ac5       make signoff on    +9.7       0.00       +7.6   0 at global route 0      24,086
         (frozen)      31d64c9 from the   (signoff)  (signoff)  at FF
                       routed ECO on
                       R29's databases,
                       hold between
                       registers by
                       threshold
                       voltage: SIGNOFF
                       PASS, +12.0 ps
                       between registers
                       at FF; views as
                       Release 1.3's
   R31   b8f8ac5       make signoff from  +9.7       0.00       +7.6   0 at global route 0      24,086
         (frozen)      a clean clone of   (signoff)  (signoff)  at FF
                       release commit
                       e452073 (Release
                       1.4), swap file
                       off: SIGNOFF
                       PASS, R29's and
                       R30's databases
                       and R30's
                       figures, router
                       peak 29.0 GB;
                       release bars and
                       views pass
   R32   aa6392c       global route,      -55.1      -0.97      \-     \-                \-     \-
                       stopped:
                       preselection at
                       11 lanes, lanes'
                       energy registers
                       pulled to the
                       detector
   R33   8ba870f       tree, stopped:     -59.9      -1.22      \-     \-                \-     \-
                       preselection with
                       input registers,
                       47.9 ps of clock
                       skew in a lane's
                       adder path
   R34   f34e190       make signoff:      +1.6       0.00       -5.2   0 at global route 0      23,838
                       SIGNOFF FAIL on    (signoff)  (signoff)  at FF
                       slack (hold from
                       s_axis_tdata[53])
                       and record (wire
                       length); mended
                       RTL, preselection
                       at 16 lanes only;
                       own checks pass
   R35   f34e190       make signoff from  +1.6       0.00       +0.3   0 at global route 0      23,838
                       a fresh clone,     (signoff)  (signoff)  at FF
                       R34's databases
                       to the finished
                       block, ECO with
                       input hold by
                       threshold voltage
                       (third try):
                       SIGNOFF PASS,
                       own checks pass
   ===== ============= ================== ========== ========== ====== ================= ====== ==================
