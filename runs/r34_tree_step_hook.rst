r34: release 1.3's tree step as a hook on the grade's
=====================================================

Release 1.3's tree step (``flow/spares_cts_post.tcl``) was a copy of the
grade's (``flow/cts_post.tcl``) with two changes: the spare flip-flops held
with ``dont_touch`` once the tree is built, and the tree buffer that drives a
macro's chosen clock tap sized up to BUFx12f. The grade's step now calls a
procedure ``cts_post_tap_hook`` at the chosen tap where one is defined, and
release 1.3's step holds the flip-flops, defines that procedure with the
sizing, and then runs the grade's step. Releases 1.0 to 1.2 define no hook.

In the working tree, ``make -j 3 final grade-final spares-final`` reran the
tree stage of releases 1.0, 1.2 and 1.3, since ``flow/cts_post.tcl`` is an
input of each. Each tree stage wrote a database byte-equal to the one before,
so no later stage ran, and the final DEFs stayed 5fac66b7cf11, 942e2d84ab8b
and 046ee125304e.

Release 1.3 was also laid out at placement seed 3 through the tree stage
twice, into two scratch build folders, once with the hook and once with the
copy of commit 34f14a3 given as the stage's script. The placed databases and
the tree databases were byte-equal (``4_1_cts.odb`` sha256 614bb1adfc01).

At seeds 1 and 3 neither version resized a tree buffer: every chosen tap net
was driven by BUFx12f already, so neither log holds a sizing message. The
sizing itself was therefore not exercised by these runs. A Tcl check of the
call, with the hook defined inside a procedure as the flow sources its hook
scripts, returned the hook's arrival.
