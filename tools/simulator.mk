# Four-state simulation

# The check script fills in the file list, the top and the seed
FOUR_STATE_SIM = poppy sim -f {files} --top {top} --seed {seed}
