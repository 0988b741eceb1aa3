rtl/common/vfma_clock_gate.sv
rtl/common/vfma_reset_synchronizer.sv
rtl/common/vfma_synchronizer.sv
rtl/cluster/vfma_operand_queue.sv
rtl/cluster/vfma_hazard.sv
rtl/cluster/vfma_acc_sram.sv
rtl/cluster/vfma_column.sv
rtl/cluster/vfma_control_port.sv
rtl/cluster/vfma_control_registers.sv
rtl/cluster/vfma_cluster.sv
tb/models/fakeregfile_64x64.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tests/unit/cluster/vfma_cluster_unit_tb.sv
