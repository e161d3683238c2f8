# inputs of one gate on the same net are timed one at a time, as sign-off's timer does;
# switching them together made the AO32 arcs of the register port up to 21 ps slower
set_joint_inputs 0
