# Simulator hooks for the checks under tests/

SIMULATOR=poppy

# Tell whether the simulator is installed
simulator_found() {
  command -v "$SIMULATOR" > /dev/null
}

# Run a four-state simulation of the files in a list, from X, with the cells' specify blocks off
# Usage: four_state_sim LIST TOP SECONDS [SEED], printing to standard output
# The exit status is the simulator's, or 124 when the run was stopped after SECONDS.
four_state_sim() {
  local list=$1 top=$2 seconds=$3 seed=${4:-1}
  timeout "$seconds" "$SIMULATOR" sim -f "$list" --top "$top" --seed "$seed" \
    -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" 2>&1
}

# Run an RTL simulation of the files in a list, with plusargs for the bench
# Usage: rtl_sim LIST TOP SECONDS SEED [+ARG...], printing to standard output
# The exit status is the simulator's, or 124 when the run was stopped after SECONDS.
rtl_sim() {
  local list=$1 top=$2 seconds=$3 seed=$4
  shift 4
  timeout "$seconds" "$SIMULATOR" sim -f "$list" --top "$top" --seed "$seed" \
    --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@" 2>&1
}
