# settings that let signals climb onto the supply mesh
set signal_layers {M2 M8}
