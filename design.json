{
  "top": "auriga_cep",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/buffer_ram.v",
    "rtl/key_ram.v",
    "rtl/fifo_ram.v",
    "rtl/aes_sbox.v",
    "rtl/aes_mix_column.v",
    "rtl/round_unit.v",
    "rtl/tweak_unit.v",
    "rtl/ingress_stage.v",
    "rtl/realigner.v",
    "rtl/packer.v",
    "rtl/config_unit.v",
    "rtl/order_queue.v",
    "rtl/dispatcher.v",
    "rtl/egress_writer.v",
    "rtl/egress_fifo.v",
    "rtl/fab_output.v",
    "rtl/auriga_cep.v",
    "rtl/auriga_cep_n2.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "auriga_cep_tb",
    "files": [
      "tb/auriga_cep_tb_pkg.sv",
      "tb/auriga_cep_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=keys",
      "+test=stall",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush_timer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/packer.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/auriga_cep.sdc"
    ]
  },
  "goal": {
    "figure": "unit_cycles_per_granule",
    "claimed": 14.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
