../../../rtl/lane/vfma_prod_csa32.sv
../../../rtl/lane/vfma_prod_csa42.sv
../../../rtl/lane/vfma_prod_unpack.sv
../../../rtl/lane/vfma_prod_classify.sv
../../../rtl/lane/vfma_prod_booth.sv
../../../rtl/lane/vfma_prod_group.sv
../../../rtl/lane/vfma_prod_expmax.sv
../../../rtl/lane/vfma_prod_align.sv
../../../rtl/lane/vfma_loop_add.sv
../../../rtl/lane/vfma_prod_dotsum.sv
../../../rtl/lane/vfma_lane_product.sv
vfma_lane_product_tb.sv
