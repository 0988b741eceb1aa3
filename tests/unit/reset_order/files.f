../../../rtl/common/vfma_clock_gate.sv
../../../rtl/common/vfma_reset_synchronizer.sv
../../../rtl/common/vfma_synchronizer.sv
../../../rtl/lane/vfma_lane.sv
../../../rtl/lane/vfma_lane_addend.sv
../../../rtl/lane/vfma_lane_loop.sv
../../../rtl/lane/vfma_lane_product.sv
../../../rtl/lane/vfma_lane_round.sv
../../../rtl/lane/vfma_loop_add.sv
../../../rtl/lane/vfma_loop_addend_below.sv
../../../rtl/lane/vfma_loop_dot.sv
../../../rtl/lane/vfma_loop_far.sv
../../../rtl/lane/vfma_loop_late_setup.sv
../../../rtl/lane/vfma_loop_leading_zeros.sv
../../../rtl/lane/vfma_loop_near.sv
../../../rtl/lane/vfma_loop_product_below.sv
../../../rtl/lane/vfma_loop_setup.sv
../../../rtl/lane/vfma_loop_sum_nonzero.sv
../../../rtl/lane/vfma_prod_align.sv
../../../rtl/lane/vfma_prod_booth.sv
../../../rtl/lane/vfma_prod_classify.sv
../../../rtl/lane/vfma_prod_csa32.sv
../../../rtl/lane/vfma_prod_csa42.sv
../../../rtl/lane/vfma_prod_dotsum.sv
../../../rtl/lane/vfma_prod_expmax.sv
../../../rtl/lane/vfma_prod_group.sv
../../../rtl/lane/vfma_prod_unpack.sv
../../../rtl/cluster/vfma_acc_sram.sv
../../../rtl/cluster/vfma_cluster.sv
../../../rtl/cluster/vfma_column.sv
../../../rtl/cluster/vfma_control_port.sv
../../../rtl/cluster/vfma_control_registers.sv
../../../rtl/cluster/vfma_hazard.sv
../../../rtl/cluster/vfma_operand_queue.sv
../../../tb/models/fakeregfile_64x64.sv
../../../tb/models/ICGx2_ASAP7_75t_L.sv
vfma_reset_order_tb.sv
