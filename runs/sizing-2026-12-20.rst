Cell counts and the choice of GROUPS
====================================

Each level was synthesized with the project's flow (ORFS, slow corner,
hierarchical, the lane as a black box at the top), once for each value of
``GROUPS``. The counts are the flow's synthesized cells, buffers included.

+--------+-------------+--------------+------------------------+
| GROUPS | eos_lane    | eos_top own  | four lanes and the top |
+========+=============+==============+========================+
| 4      | 66,222      | 142,806      | 407,694                |
+--------+-------------+--------------+------------------------+
| 8      | 68,645      | 156,932      | 431,512                |
+--------+-------------+--------------+------------------------+
| 16     | see below   | 190,349      | not counted            |
+--------+-------------+--------------+------------------------+

At GROUPS 8 the lane holds 54,559 logic cells and 9,957 flops, and the top
139,975 logic cells and 16,829 flops. The specification's estimate was
24,000 cells per lane and 18,000 for the top, 114,000 in all, so every
setting is far above it and GROUPS is set to 4, the nearest. The planned size
is corrected to these figures, and the design was neither padded nor cut.

Most of the top's cells are in the four bank write units (about 15,200 each,
one pending byte with its own address and age for each of the 64 positions
of a lane) and the read controller (about 20,600). In the lane, the four
member tables take 8,762 cells each, every flop with an enable mux and every
table with a 16:1 read mux.

The lane's count at GROUPS 16 (55,433) was wrong: a four-bit cast of GROUPS
became zero, every member configuration was refused, and synthesis removed
the group scan. The compare was widened (commit ec309dc). The lane at 16 was
not synthesized again. The lane's counts at 4 and 8 come from RTL about half
an hour apart, both between the commits 09c092d and 232d968.
