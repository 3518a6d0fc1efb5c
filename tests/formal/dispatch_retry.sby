[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 40

[engines]
smtbmc yices

[script]
read_slang sde_pkg.sv sde_dispatch.sv sde_dispatch_cursor.sv sde_dispatch_stage.sv sde_buffers_stim.sv sde_ram_256x64.sv dispatch_retry.sv --top dispatch_retry
prep -top dispatch_retry

[files]
rtl/sde_pkg.sv
rtl/sde_dispatch.sv
rtl/sde_dispatch_cursor.sv
rtl/sde_dispatch_stage.sv
rtl/sde_buffers_stim.sv
rtl/sde_ram_256x64.sv
tests/formal/dispatch_retry.sv
