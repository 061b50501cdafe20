#!/bin/sh
set -eu

out=$1
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
cd "$out/rtl"

# a common file swapped in one list
sed -i 's@^rtl/sync_2ff\.sv$@rtl/sync_2ff_sky130.sv@' files_sky130.f
grep -q '^rtl/sync_2ff_sky130\.sv$' files_sky130.f
cp sync_2ff.sv sync_2ff_sky130.sv

# a fourth file in a kit folder
printf 'module pad_ring;\nendmodule\n' > kit/ihp/pad_ring.sv

# a port renamed in one kit
sed -i 's/\bscan_en\b/test_en/' kit/sky130/clock_gate.sv
grep -q test_en kit/sky130/clock_gate.sv

# a kit cell in common code
sed -i 's@^endmodule@    sg13g2_buf_1 u_hold (.A (rst_in_n), .X ());\n\nendmodule@' reset_sync.sv
grep -q sg13g2_buf_1 reset_sync.sv
