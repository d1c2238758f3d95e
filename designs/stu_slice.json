{
  "top": "stu_slice",
  "files": [
    "rtl/stu_pkg.sv",
    "rtl/stu_record_pkg.sv",
    "rtl/stu_slice.sv",
    "rtl/stu_clock_gate.sv",
    "rtl/stu_counter_file.sv",
    "rtl/stu_input_queue.sv",
    "rtl/stu_ram_256x128.sv",
    "rtl/stu_ram_256x64.sv",
    "rtl/stu_rewriter.sv",
    "rtl/stu_slice_config.sv",
    "rtl/stu_station.sv",
    "rtl/stu_translate.sv",
    "rtl/stu_walker.sv",
    "models/fakeram_256x64.v",
    "models/fakeram_256x128.v",
    "models/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
      "rtl/fagaras_stu.sv",
      "rtl/stu_config_master.sv",
      "rtl/stu_dispatch.sv",
      "rtl/stu_egress_buffer.sv",
      "rtl/stu_egress_link.sv",
      "rtl/stu_ingress.sv",
      "rtl/stu_register_port.sv",
      "rtl/stu_reset_control.sv",
      "rtl/stu_reset_sync.sv",
      "rtl/stu_sync.sv",
      "rtl/stu_top_config.sv",
      "tb/stu_tb_pkg.sv",
      "tb/fagaras_stu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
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
  "model": "model/stu_model.py",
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
