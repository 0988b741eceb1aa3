{
  "top": "vfma_cluster",
  "files": [
    "build/vfma_cluster_eco/src/rtl/common/vfma_clock_gate.sv",
    "build/vfma_cluster_eco/src/rtl/common/vfma_reset_synchronizer.sv",
    "build/vfma_cluster_eco/src/rtl/common/vfma_synchronizer.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_lane.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_lane_addend.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_lane_loop.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_lane_product.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_lane_round.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_add.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_addend_below.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_dot.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_far.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_late_setup.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_leading_zeros.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_near.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_product_below.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_setup.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_loop_sum_nonzero.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_align.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_booth.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_classify.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_csa32.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_csa42.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_dotsum.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_expmax.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_group.sv",
    "build/vfma_cluster_eco/src/rtl/lane/vfma_prod_unpack.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_acc_sram.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_cluster.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_column.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_control_port.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_control_registers.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_hazard.sv",
    "build/vfma_cluster_eco/src/rtl/cluster/vfma_operand_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    },
    {
      "port": "ctrl_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfma_cluster_tb",
    "files": [
      "build/vfma_cluster_eco/src/tb/models/ICGx2_ASAP7_75t_L.sv",
      "build/vfma_cluster_eco/src/tb/models/fakeregfile_64x64.sv",
      "build/vfma_cluster_eco/src/tb/vfma_cluster_bench.sv",
      "build/vfma_cluster_eco/src/tb/vfma_cluster_tb.sv"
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
      "+test=control"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/vfma_cluster_eco/src/model/vfma_model.py",
  "macros": [
    "fakeregfile_64x64",
    "vfma_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vfma_cluster.sdc"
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
