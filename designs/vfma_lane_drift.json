{
  "top": "vfma_lane",
  "files": [
    "rtl/common/vfma_clock_gate.sv",
    "rtl/lane/vfma_lane.sv",
    "rtl/lane/vfma_lane_addend.sv",
    "rtl/lane/vfma_lane_loop.sv",
    "rtl/lane/vfma_lane_product.sv",
    "rtl/lane/vfma_lane_round.sv",
    "rtl/lane/vfma_loop_add.sv",
    "rtl/lane/vfma_loop_addend_below.sv",
    "rtl/lane/vfma_loop_dot.sv",
    "rtl/lane/vfma_loop_far.sv",
    "rtl/lane/vfma_loop_late_setup.sv",
    "rtl/lane/vfma_loop_leading_zeros.sv",
    "rtl/lane/vfma_loop_near.sv",
    "rtl/lane/vfma_loop_product_below.sv",
    "rtl/lane/vfma_loop_setup.sv",
    "rtl/lane/vfma_loop_sum_nonzero.sv",
    "rtl/lane/vfma_prod_align.sv",
    "rtl/lane/vfma_prod_booth.sv",
    "rtl/lane/vfma_prod_classify.sv",
    "rtl/lane/vfma_prod_csa32.sv",
    "rtl/lane/vfma_prod_csa42.sv",
    "rtl/lane/vfma_prod_dotsum.sv",
    "rtl/lane/vfma_prod_expmax.sv",
    "rtl/lane/vfma_prod_group.sv",
    "rtl/lane/vfma_prod_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vfma_cluster_tb",
    "files": [
      "rtl/common/vfma_reset_synchronizer.sv",
      "rtl/common/vfma_synchronizer.sv",
      "rtl/cluster/vfma_acc_sram.sv",
      "rtl/cluster/vfma_cluster.sv",
      "rtl/cluster/vfma_column.sv",
      "rtl/cluster/vfma_control_port.sv",
      "rtl/cluster/vfma_control_registers.sv",
      "rtl/cluster/vfma_hazard.sv",
      "rtl/cluster/vfma_operand_queue.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/vfma_cluster_bench.sv",
      "tb/vfma_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dot8",
      "+test=partial",
      "+test=idle",
      "+test=chains",
      "+test=specials",
      "+test=stalls",
      "+test=random",
      "+test=window",
      "+test=interlock",
      "+test=core_reset",
      "+test=control +period_ns=1.0031"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vfma_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vfma_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
