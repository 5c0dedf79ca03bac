#!/bin/sh
# usage: tools/equivalence.sh NETLIST RTL_LIST WORK_DIR, with synthesis stages in synth/stages beside NETLIST
set -e
netlist=$1
rtl_list=$2
stages=$(dirname "$netlist")/synth/stages
mkdir -p "$3/in"
work=$(realpath "$3")
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=""
for group in INVBUF SIMPLE AO OA SEQ; do
  for vt in RVT LVT SLVT; do
    libs="$libs $(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32; do
  libs="$libs $platform/$macro.lib"
done

# reference and netlist without the scan outputs, which the RTL ties low
gatesyn ref --top charoite $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out -o "$work/in/ref.v" $(cat "$rtl_list") > "$work/ref.log" 2>&1
python3 scripts/drop_output.py "$netlist" scan_out > "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# scan held off; the two clocks make the pulse rule unusable, so crossings go unchecked here
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'charoite'"
  echo "verilog_design2_top: 'charoite'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: reset"
  echo "reset: {rst_n: 0, hresetn: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: 8"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
tail -3 eqcheck.log
