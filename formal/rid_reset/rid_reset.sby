[tasks]
prove
reach
bypass
noreset

[options]
~reach: mode prove
~reach: depth 8
reach: mode cover
reach: depth 16
timeout 900

# clk_core is a free input, so a reset pulse can start and end anywhere
# between its edges, and every reset is modelled as asynchronous.
multiclock on

# Bad inputs
bypass: expect fail
noreset: expect fail

[engines]
smtbmc z3

[script]
read_verilog -sv -lib macro_boxes.v
~noreset: read_verilog -formal power_on_reset.v
noreset: read_verilog -formal -D NORESET power_on_reset.v
~bypass: read_slang -j 1 --top rid_reset_miter vcb_pkg.sv vcb_secded_enc.sv vcb_secded_dec.sv vcb_sync2.sv vcb_reset_sync.sv bank.sv rid_reset_miter.sv
bypass: read_slang -j 1 --top rid_reset_miter -D BYPASS vcb_pkg.sv vcb_secded_enc.sv vcb_secded_dec.sv vcb_sync2.sv vcb_reset_sync.sv bank.sv rid_reset_miter.sv
hierarchy -top rid_reset_miter

# rid must feed nothing inside the bank but rvalid, or the shared read word
# assumed in the miter would not hold
select -assert-none rid_reset_miter/w:u_mutant.rid %co* rid_reset_miter/w:u_mutant.* %i rid_reset_miter/w:u_mutant.rid %d rid_reset_miter/w:u_mutant.rvalid %d

# Mutant. The async load of u_mutant.rid is tied inactive, which is the
# surviving mutant, so rid copies read2_id at every clk_core edge.
select -assert-count 1 rid_reset_miter/c:$driver$u_mutant.rid
cd rid_reset_miter
connect -port $driver$u_mutant.rid ALOAD 1'1
cd ..

cutpoint -blackbox
prep -top rid_reset_miter

# Mutation still in place after prep
select -assert-none rid_reset_miter/c:$driver$u_mutant.rid %x:+[ALOAD] rid_reset_miter/c:$driver$u_mutant.rid %d

[files]
rtl/vcb_pkg.sv
rtl/vcb_secded_enc.sv
rtl/vcb_secded_dec.sv
rtl/vcb_sync2.sv
rtl/vcb_reset_sync.sv
rtl/bank.sv
formal/rid_reset/macro_boxes.v
formal/rid_reset/power_on_reset.v
formal/rid_reset/rid_reset_miter.sv
