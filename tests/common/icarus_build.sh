# Sourced by the Icarus runs under tests/: builds the block's RTL, the memory models,
# a clock-gate model and one testbench into WORK/NAME.vvp.
# Usage: icarus_build WORK NAME TOP TESTBENCH LABEL; prints "LABEL FAIL: compile" and returns 1 on an error.

icarus_build() {
    local work=$1 name=$2 top=$3 testbench=$4 label=$5
    # ICG MODEL
    # The RTL instantiates the kit's clock gate, whose Liberty function is a state table.
    cat > "$work/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL
    local files
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    iverilog -g2012 -I tests/common -o "$work/$name.vvp" -s "$top" $files tb/models/fakeregfile_*.sv \
        "$work/ICGx1_ASAP7_75t_R.v" "$testbench" > "$work/compile.log" 2>&1 || {
        grep -v "sorry: constant selects" "$work/compile.log" >&2
        echo "$label FAIL: compile" >&2
        return 1
    }
}
