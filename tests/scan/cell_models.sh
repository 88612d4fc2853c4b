# Sourced by the netlist simulations, with build (holding masters.txt), liberty_dir and fail
# set. Writes cells.v and gates.v into the build folder.
gate_pattern='^ICGx1_ASAP7_75t_(L|R|SL)$'
cells=$(grep -E '_ASAP7_75t_' "$build/masters.txt" | grep -v -E "$gate_pattern" | tr '\n' ' ')
others=$(grep -v -E '_ASAP7_75t_|^fakeram_256x64$|^fakeram7_128x64$' "$build/masters.txt" | tr '\n' ' ')
[ -z "$others" ] || fail "no model for $others"
cp tests/scan/ICGx1_ASAP7_75t_L.v "$build/gates.v" || fail "cannot copy the clock gate model"
for gate in $(grep -E "$gate_pattern" "$build/masters.txt" | grep -v '_L$'); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" tests/scan/ICGx1_ASAP7_75t_L.v >> "$build/gates.v" \
    || fail "cannot write the model of $gate"
done
libraries=""
for suffix in L R SL; do
  grep -q "_ASAP7_75t_${suffix}\$" "$build/masters.txt" || continue
  vt=${suffix}VT
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no ${group} ${vt} Liberty in $liberty_dir"
    libraries="$libraries $library"
  done
done
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $libraries; select $cells; \
    opt -full; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX,AOI3,OAI3,AOI4,OAI4; opt_clean; \
    write_verilog -noattr -selected $build/cells.v" > /dev/null \
  || fail "yosys could not build the cell models, see $build/cells.log"
wanted=$(echo $cells | wc -w)
built=$(grep -c '^module ' "$build/cells.v")
[ "$built" -eq "$wanted" ] || fail "$built cell models built for $wanted cells used, see $build/cells.log"
