{
  "top": "stu_slice",
  "files": [
    "build/eco3/src/rtl/stu_pkg.sv",
    "build/eco3/src/rtl/stu_record_pkg.sv",
    "build/eco3/src/rtl/stu_slice.sv",
    "build/eco3/src/rtl/stu_clock_gate.sv",
    "build/eco3/src/rtl/stu_counter_file.sv",
    "build/eco3/src/rtl/stu_input_queue.sv",
    "build/eco3/src/rtl/stu_ram_256x128.sv",
    "build/eco3/src/rtl/stu_ram_256x64.sv",
    "build/eco3/src/rtl/stu_rewriter.sv",
    "build/eco3/src/rtl/stu_slice_config.sv",
    "build/eco3/src/rtl/stu_station.sv",
    "build/eco3/src/rtl/stu_translate.sv",
    "build/eco3/src/rtl/stu_walker.sv",
    "models/fakeram_256x64.v",
    "models/fakeram_256x128.v",
    "models/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fagaras_stu_tb",
    "files": [
      "build/eco3/src/rtl/fagaras_stu.sv",
      "build/eco3/src/rtl/stu_config_master.sv",
      "build/eco3/src/rtl/stu_dispatch.sv",
      "build/eco3/src/rtl/stu_egress_buffer.sv",
      "build/eco3/src/rtl/stu_egress_link.sv",
      "build/eco3/src/rtl/stu_ingress.sv",
      "build/eco3/src/rtl/stu_register_port.sv",
      "build/eco3/src/rtl/stu_reset_control.sv",
      "build/eco3/src/rtl/stu_reset_sync.sv",
      "build/eco3/src/rtl/stu_sync.sv",
      "build/eco3/src/rtl/stu_top_config.sv",
      "build/eco3/src/tb/stu_tb_pkg.sv",
      "build/eco3/src/tb/fagaras_stu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=vlan_translate +seed=1",
      "+test=untagged_merge +seed=1",
      "+test=random +seed=1",
      "+test=counters +seed=1",
      "+test=tables +seed=1",
      "+test=backpressure +seed=1",
      "+test=core_reset +seed=1",
      "+test=register_reset +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/stu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stu_slice/setup.tcl",
    "sdc": [
      "constraints/stu_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
