#!/bin/sh
# Mutant survivors against the RTL, by eqcheck
# tools/mutant_equiv.sh OUT_DIR [NAME...], names from tests/cases/mutant_patches.py --list
out=${1:?out folder}
shift
names=${*:-$(python3 tests/cases/mutant_patches.py --list | cut -d' ' -f1)}
threads=${MUTANT_EQUIV_THREADS:-4}
budget=${MUTANT_EQUIV_BUDGET_S:-120}
reset_cycles=${MUTANT_EQUIV_RESET_CYCLES:-64}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | head -1)"
  done
done
libs="$libs $lib_dir/fakeregfile_128x64.lib"
lib_args=$(for lib in $libs; do printf ' --lib %s' $lib; done)
lib_list=$(for lib in $libs; do printf "'%s', " $lib; done | sed 's/, $//')

mkdir -p $out
summary=$out/summary.txt
: > $summary
for name in $names; do
  level=$(python3 tests/cases/mutant_patches.py --list | awk -v n=$name '$1 == n {print $2}')
  job=$(realpath -m $out/$name)
  rm -rf $job && mkdir -p $job/inputs
  echo "mutant $name: patching the RTL of $level"
  python3 tests/cases/mutant_patches.py $name rtl $job/rtl || { echo "$name FAIL patch" >> $summary; continue; }

  # reference of the original, netlist of the mutant
  # The checker reads word cells only in the golden, so the mutant is
  # synthesized, with its registers kept under their own polarity.
  files="rtl/tse_pkg.sv $(ls rtl/*.sv | grep -v tse_pkg.sv)"
  gatesyn ref --top $level $lib_args --threads $threads \
    -o $job/inputs/golden.v $files > $job/ref_golden.log 2>&1 \
    || { echo "mutant $name: gatesyn ref of the original failed"; tail -3 $job/ref_golden.log; }
  files="$job/rtl/tse_pkg.sv $(ls $job/rtl/*.sv | grep -v tse_pkg.sv)"
  gatesyn --top $level $lib_args --threads $threads --same-polarity \
    -o $job/inputs/mutant.v $files > $job/synth_mutant.log 2>&1 \
    || { echo "mutant $name: synthesis of the mutant failed"; tail -3 $job/synth_mutant.log; }
  if [ ! -f $job/inputs/golden.v ] || [ ! -f $job/inputs/mutant.v ]; then
    echo "$name FAIL no reference" >> $summary
    continue
  fi

  # compare from reset
  cat > $job/job.yaml <<JOB
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/mutant.v', 'inputs/golden.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: reset
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: $reset_cycles
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: equiv.json
log_file: equiv.log
trace_vcd: difference.vcd
JOB
  echo "mutant $name: proving against the original $level"
  (cd $(realpath $job) && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  case $status in
    0) verdict=EQUIVALENT ;;
    1) verdict=DIFFERENT ;;
    2) verdict=UNDECIDED ;;
    *) verdict="FAIL exit $status" ;;
  esac
  echo "mutant $name: $verdict"
  echo "$name $verdict" >> $summary
done
cat $summary
