# Equivalence of a mutant with the RTL: the reference writer, the lowering to gates and the
# checker's job. Sourced by mutant_proof.sh.

PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
MUTANT_THREADS=${MUTANT_THREADS:-4}
MUTANT_WALL_S=${MUTANT_WALL_S:-1200}

# The macros stay boxes and are compared at their pins. The clock gate is the kit's cell.
MUTANT_LIBS="$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib
$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib
$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib"

mutant_versions() {
  gatesyn --version | head -n 1
  eqcheck --version | head -n 1
  yosys -V | head -n 1
}

# reference TOP OUTPUT FILES...
mutant_reference() {
  local top=$1 output=$2
  shift 2
  gatesyn ref --top "$top" $(printf -- '--lib %s ' $MUTANT_LIBS) --threads "$MUTANT_THREADS" \
    -o "$output" --findings "$output.findings" "$@"
}

# lower REFERENCE TOP OUTPUT
# The checker reads no word cells in the candidate, and finds partners for free registers by
# name. Both designs are therefore lowered to Yosys's gate cells the same way, and the
# reference's numbered names are hidden first, so that each flop is named after the net it
# drives and not after a numbered cell, whose number shifts with the mutant.
mutant_lower() {
  local reference=$1 top=$2 output=$3
  local libs
  libs=$(printf 'read_liberty -lib %s; ' $MUTANT_LIBS)
  TMPDIR=/tmp yosys -q -p "$libs read_verilog -icells $reference; hierarchy -top $top; \
    rename -hide w:_*_ c:_*_; techmap; opt_clean -purge; setundef -zero; \
    write_verilog -noattr -noexpr $output"
}

# job GOLDEN CANDIDATE TOP CLOCK RESET_MAP RESET_CYCLES CONSTANTS
# Mode reset: both designs start from their reset, registers free, every output and box pin
# compared in every frame after it. The checker counts reset ticks for one clock only, so a
# unit is taken on one clock.
mutant_job() {
  local golden=$1 candidate=$2 top=$3 clock=$4 reset=$5 cycles=$6 constants=$7
  cat <<EOF
input_paths:
  - ['$golden']
  - ['$candidate']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " $MUTANT_LIBS | sed 's/, $//')]
fine_cells: both
golden_x: free
mode: reset
clock: ['$clock']
reset: {$reset}
reset_cycles: $cycles
threads: $MUTANT_THREADS
budget_wall_s: $MUTANT_WALL_S
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
EOF
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
}

# check FOLDER: the job in FOLDER, with its inputs one folder below. Exit as the checker's.
mutant_check() {
  (cd "$(realpath "$1")" && eqcheck --config job.yaml > run.log 2>&1)
}

mutant_verdict() {
  grep -h 'Verdict' "$1/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
}
