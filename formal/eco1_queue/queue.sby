[tasks]
prove
abort

[options]
prove: mode prove
prove: depth 4
abort: mode bmc
abort: depth 16
timeout 600

# Bad input: the queue emptied by an abort
abort: expect fail

[engines]
smtbmc z3

[script]
read_slang --top queue_miter vcb_pkg.sv frame_reader.sv queue_miter.sv
prep -top queue_miter

[files]
vcb_pkg.sv build/eco1/src/rtl/vcb_pkg.sv
~abort: frame_reader.sv build/eco1/src/rtl/frame_reader.sv
abort: frame_reader.sv build/formal/eco1_queue_bad_input/frame_reader.sv
queue_miter.sv formal/eco1_queue/queue_miter.sv
