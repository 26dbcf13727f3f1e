{
  "top": "cmp_channel",
  "files": [
    "rtl/common/cmp_pkg.sv",
    "rtl/common/cmp_icg.sv",
    "rtl/common/cmp_clk_mux.sv",
    "rtl/common/cmp_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/channel/aligner.sv",
    "rtl/channel/bank_packer.sv",
    "rtl/channel/chan_regs.sv",
    "rtl/channel/cmp_channel.sv",
    "rtl/channel/local_decoder.sv",
    "rtl/channel/local_reader.sv",
    "rtl/channel/merge_array.sv",
    "rtl/channel/merge_lane.sv",
    "rtl/channel/peer_decoder.sv",
    "rtl/channel/run_queue.sv",
    "rtl/channel/rx_capture.sv",
    "rtl/channel/rx_fifo.sv",
    "rtl/channel/span_expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "currant_cmp_tb",
    "files": [
      "rtl/top/cmp_local_bank.sv",
      "rtl/top/cmp_merged_bank.sv",
      "rtl/top/currant_cmp.sv",
      "rtl/top/output_writer.sv",
      "rtl/top/span_distributor.sv",
      "rtl/top/tile_scheduler.sv",
      "rtl/top/top_regs.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram7_64x256.sv",
      "tb/axi_slave.sv",
      "tb/link_driver.sv",
      "tb/link_reset_tests.sv",
      "tb/ring_host.sv",
      "tb/span_source.sv",
      "tb/currant_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=covered_link",
      "+test=covered_local",
      "+test=random +case=random_1 +seed=1 +link_clocks=drifting",
      "+test=random +case=random_2 +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4 +rx_channel=5 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=credits",
      "+test=registers",
      "+test=malformed",
      "+test=review",
      "+test=link_resets +verilator+rand+reset+1"
    ],
    "instance": "dut.u_chan0"
  },
  "spec": "doc/spec.rst",
  "model": "model/currant_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmp_channel/config.mk",
    "sdc": [
      "constraints/cmp_channel.func.sdc",
      "constraints/cmp_channel.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_px_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
