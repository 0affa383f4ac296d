#!/bin/sh
set -e
out=$1
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ -z "$out" ] || [ ! -f "$liberty" ]; then
  echo "cell_models.sh OUT: no output named, or no Liberty at $liberty"
  exit 1
fi
mkdir -p "$(dirname "$out")"

# cells without a function, the clock gates among them, are left out and modelled by hand
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out.raw" \
  > "$out.log" 2>&1 || { cat "$out.log"; exit 1; }

# Internal nets of a cell are kept out of waveform dumps, so that a dump
# holds only cell pins, the names that power analysis looks up.
awk '
  /^module / { split("", ports) }
  /^ *(input|output|inout) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
  /^ *(wire|reg) / {
    name = $NF; sub(/;$/, "", name)
    if (!(name in ports)) {
      print "  /*verilator tracing_off*/"; print; print "  /*verilator tracing_on*/"; next
    }
  }
  { print }
' "$out.raw" > "$out.tmp"
rm "$out.raw"
mv "$out.tmp" "$out"
