Final revision: the east tower's mouth at global routing
========================================================

Runs f25, f26a and f26b are the final revision of the current RTL (the
writeback's late select and the fill beat's entry held one-hot) from an empty
build folder to global routing, which stops on overflow in all three. Each
tried one way to clear the overflow of run f23a (71 gcells at the east tower's
mouth, runs/f23-response-queue-fence.rst). f25 ran on the flow of commit
``0fcd68e``, f26a and f26b on that of commit ``6e18b87`` (the scan stitch of
run 25b). Neither change of f25 and f26a is kept in the flow.

The east tower is a comb: banks B4 to B7 (x 2,622 to 3,407 um) block Metal1
to Metal4, so a wire leaves a bank channel only horizontally, on Metal3 and
Metal5, through the channel's mouth at x 2,622 um, and a wire between the
upper channel (y 557 to 722 um) and the lower one (y 141 to 310 um) goes round
the banks through the column. The final revision's column cannot take all of
its logic at the placement density of 0.66: after the tree, the cells in the
east tower (banks' own registers included) take 116,347 um2 in the base
revision (run 25) and 154,678 to 162,338 um2 in the final revision.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - wire length after placement (m)
     - setup after the tree (ns, TNS)
     - cell area in the east tower after the tree (um2)
     - overflowed gcells (total overflow)
   * - f23a
     - committed flow, RTL before the writeback's late select
     - 4.57
     - -0.860, -204
     - 162,338 (response queue 21,972)
     - 71 (181) at the mouth
   * - f25
     - the queue's module kept through mapping, all 3,523 of its cells
       spread over a box in the column's north-east corner (x 2,300 to
       2,612 um, y 380 to 752 um) and locked during a second global
       placement
     - 5.01
     - -0.745, -239
     - 160,643 (update queue 17,851)
     - 4,533 (19,727) over the whole tower
   * - f26a
     - soft blockage over the first 200 um of the tower (x 2,610 to
       2,810 um, full height) during global placement
     - 4.90
     - -1.097, -246
     - 138,611 (response queue 11,633)
     - 2,831 (3,515), mostly vertical on Metal2 and Metal4 at x 2,700 to
       3,200 um
   * - f26b
     - committed flow (commit ``6e18b87``)
     - 4.71
     - -0.552, -78
     - 154,678 (response queue 21,854)
     - 35 (138) at the mouth, x 2,600 to 2,700 um

f25: synthesis keeps ``rac_rspq`` as a module (``read_slang --keep-hierarchy``,
``keep_hierarchy`` on that module only, public names for its mapped cells)
and flattens after ABC, so that its mux cells are named ``u_rspq.*``. Register
names are the same as in flat synthesis (8,291 flops, none differ), and the
netlist of the base revision from the changed script was byte-identical to
the committed one. The module costs area: 765,235 um2 against 751,971 um2 for
flat synthesis of the same RTL, and the queue alone has 3,158 cells and
52,108 um2. A first try mapped the cloud of the first placement linearly into
the box and kept its shape, which wrapped round bank B5 and left a hole in the
box; the run above cut the box in halves down to single cells instead. The
queue then fills the box, but the update queue takes its place in the tower's
channels and global routing overflows over the whole tower.

f26a: cells that would sit at the mouth moved deeper into the channels, and
their wires to the column and between the two channels now cross the tower.

f26b is the committed flow on the current RTL: 35 overflowed gcells, half of
run f23a's, all horizontal on Metal3 and Metal5 at the two channels' mouths.
The congestion report names the slot registers' gated clock leaves 55 times
and ``forward_data`` 25 times. The response queue's slot registers still sit
in the tower's channels, where their clocks and the forward register's data
must enter through the mouths.

Not run: detailed routing and sign-off of any of the three. The overflow is a
question of where the final revision's extra logic goes, not of the queue
alone: the column is full, and every unit that leaves it for the east tower
crosses a mouth. Next: bring logic that talks to the west side (the tracker's
slot storage, which f26a already pushed into the west tower's lower channel)
into the west tower's channels, so that the queue keeps the column's
north-east corner as in the base revision.
