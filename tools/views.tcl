# The layout tool adds a delay where one net drives two inputs of a cell that then switch together, which the
# sign-off timer does not, so the timing models leave it out and agree with the block's signed-off timing.
set sta_joint_inputs 0
