signoff-03: whole sign-off of base, eco1 and eco2, recorded
============================================================

The three whole runs base-rec, eco1-rec and eco2-rec ran side by side with ``--record`` on the layouts of the
scripts of commit 0cc796b (base identical to release-01, DEF for DEF), with the configurations and limits of
commit e0e598c: the locked limits now carry the outline goal (``die_area_um2`` at most 5,252,253), and the ECO
configurations add ``[frozen]`` with their start and the ``cells_moved`` goal. They took 55, 55 and 53 minutes
together, DRC being most of each (about 3,200 s).

::

  SIGNOFF PASS tonlesap_fec-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tonlesap_fec_eco1-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS tonlesap_fec_eco2-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of the three runs. The base's power figure moved from 21.59 to 20.96 mW,
because the workload run now measures three blocks (K = 256, 10 and 255) against the cycle model, so its activity
window is longer; its other figures did not move. For the same reason the bench's time-out for that run went from 6 to 10 ms of
simulated time; no check or bound of the bench was taken out. Before these runs, ``--only`` runs on the ECO levels found the
faults that ``runs/eco1-01.rst`` lists, each fixed in the scripts.

The hand-off views of revision B (``make views VARIANT=eco2``, run views-eco2) passed their check for all 17
files: 172 port bits, 6 timing views, the insertion delay falling from slow to typ to fast in each mode (1.823,
1.169 and 0.793 ns, against 1.81, 1.16 and 0.79 ns in the base).

Not run here: the strict antenna copy of the kit's deck and the density rules (left to the chip, see the
integration notes).
