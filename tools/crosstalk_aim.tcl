# Sourced by flow/post_detail_route.tcl ahead of the repair on routed wires,
# and by eco_repair.tcl. The layout tool's steps from here on time and repair
# with its crosstalk model:
# late edges put off and early ones brought forward by switching neighbours,
# from each net's share of coupled wire and the timing windows around it, and
# very long nets and those that neighbours throw far are cut. The plain
# factor on data stays (share 1, early 1) and the model's fitted terms are
# left out, as in the crosstalk analysis (tools/crosstalk.tcl). Its cure of
# nets into blocks, a buffer beside the block's pin, is left out: it leaves
# the coupled run and its driver as they are. flow/crosstalk_split.tcl cuts
# those runs instead. The aim
# is kept in the database until tools/crosstalk_aim_off.tcl ends it.
# The aim's layout parts stay off (-layout 0): they would even out the clock
# tree, draw registers together and change the ports' buffers, and the tree
# and the ports stay as they are.
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
set_signoff_parts -layout 0 -fitted_terms 0 -noise_cures 0
