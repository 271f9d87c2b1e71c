../../../rtl/tumut_pkg.sv
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/ahb_response.sv
../../../rtl/ahb_regs.sv
tb_ahb_regs.sv
