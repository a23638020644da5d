# ASAP7 cell and macro models for simulating a tws netlist; sourced, sets $models and $macros
#
# usage: cell_models NETLIST OUTPUT_FOLDER

cell_models() {
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  [ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no ASAP7 cell models in $cells"

  # The netlist carries no delays, and the clock tree and clock gates put a varying number of zero-delay steps
  # ahead of each clock pin. Flop outputs get 10 ps so that every flop samples its inputs before a neighbour moves.
  sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.01) (QN, int_fwire_IQN);/' \
      -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.01) (Q, int_fwire_IQ);/' \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$2/cells_seq.v"
  grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$2/cells_seq.v" || fail "the flop models did not take the output delay"

  # The kit ships RVT models only, so the LVT and SLVT modules are renamed copies
  models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  models="$models $cells/asap7sc7p5t_OA_RVT_TT_201020.v $2/cells_seq.v"
  models="$models $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
  rvt_models=$models
  for flavour in L SL; do
    if grep -q "_ASAP7_75t_${flavour}[ (]" "$1"; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $rvt_models > "$2/cells_$flavour.v"
      models="$models $2/cells_$flavour.v"
    fi
  done
  macros="rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv"
}
