// Self-checking testbench of hpm_top
module hpm_tb;
  import hpm_ref_model::*;
  import hpm_bench_pkg::*;
  import hpm_bench_env_pkg::*;

  // Clocks and resets

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  realtime core_high = 0.472;
  realtime core_low = 0.471;
  bit clocks_on = 0;
  bench_env env;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // The ring clock starts out of phase with the core clock
  initial begin
    wait (clocks_on);
    #3.3;
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

  // Device under test

  logic         host_rx_valid [HOSTS];
  logic         host_rx_ready [HOSTS];
  logic [159:0] host_rx_data [HOSTS];
  logic         host_tx_valid [HOSTS];
  logic         host_tx_ready [HOSTS];
  logic [159:0] host_tx_data [HOSTS];
  logic         qm_out_valid;
  logic         qm_out_ready;
  logic [159:0] qm_out_data;
  logic         qm_in_valid;
  logic         qm_in_ready;
  logic [159:0] qm_in_data;
  logic         ring_req_valid;
  logic         ring_req_ready;
  logic         ring_req_write;
  logic [23:0]  ring_req_addr;
  logic [31:0]  ring_req_wdata;
  logic         ring_rsp_valid;
  logic         ring_rsp_ready;
  logic [31:0]  ring_rsp_rdata;
  logic         ring_rsp_error;
  logic [71:0]  scan_out;

  hpm_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(72'd0),
    .scan_out(scan_out),
    .host0_rx_valid(host_rx_valid[0]),
    .host0_rx_ready(host_rx_ready[0]),
    .host0_rx_data(host_rx_data[0]),
    .host0_tx_valid(host_tx_valid[0]),
    .host0_tx_ready(host_tx_ready[0]),
    .host0_tx_data(host_tx_data[0]),
    .host1_rx_valid(host_rx_valid[1]),
    .host1_rx_ready(host_rx_ready[1]),
    .host1_rx_data(host_rx_data[1]),
    .host1_tx_valid(host_tx_valid[1]),
    .host1_tx_ready(host_tx_ready[1]),
    .host1_tx_data(host_tx_data[1]),
    .host2_rx_valid(host_rx_valid[2]),
    .host2_rx_ready(host_rx_ready[2]),
    .host2_rx_data(host_rx_data[2]),
    .host2_tx_valid(host_tx_valid[2]),
    .host2_tx_ready(host_tx_ready[2]),
    .host2_tx_data(host_tx_data[2]),
    .host3_rx_valid(host_rx_valid[3]),
    .host3_rx_ready(host_rx_ready[3]),
    .host3_rx_data(host_rx_data[3]),
    .host3_tx_valid(host_tx_valid[3]),
    .host3_tx_ready(host_tx_ready[3]),
    .host3_tx_data(host_tx_data[3]),
    .host4_rx_valid(host_rx_valid[4]),
    .host4_rx_ready(host_rx_ready[4]),
    .host4_rx_data(host_rx_data[4]),
    .host4_tx_valid(host_tx_valid[4]),
    .host4_tx_ready(host_tx_ready[4]),
    .host4_tx_data(host_tx_data[4]),
    .host5_rx_valid(host_rx_valid[5]),
    .host5_rx_ready(host_rx_ready[5]),
    .host5_rx_data(host_rx_data[5]),
    .host5_tx_valid(host_tx_valid[5]),
    .host5_tx_ready(host_tx_ready[5]),
    .host5_tx_data(host_tx_data[5]),
    .host6_rx_valid(host_rx_valid[6]),
    .host6_rx_ready(host_rx_ready[6]),
    .host6_rx_data(host_rx_data[6]),
    .host6_tx_valid(host_tx_valid[6]),
    .host6_tx_ready(host_tx_ready[6]),
    .host6_tx_data(host_tx_data[6]),
    .host7_rx_valid(host_rx_valid[7]),
    .host7_rx_ready(host_rx_ready[7]),
    .host7_rx_data(host_rx_data[7]),
    .host7_tx_valid(host_tx_valid[7]),
    .host7_tx_ready(host_tx_ready[7]),
    .host7_tx_data(host_tx_data[7]),
    .qm_out_valid(qm_out_valid),
    .qm_out_ready(qm_out_ready),
    .qm_out_data(qm_out_data),
    .qm_in_valid(qm_in_valid),
    .qm_in_ready(qm_in_ready),
    .qm_in_data(qm_in_data),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error)
  );

  // Steps: sample the outputs, let the environment decide, drive the inputs

  always @(posedge core_clk)
    if (clocks_on) begin
      env.cycle++;
      env.core_edge_time = $realtime;
    end

  always @(posedge ring_clk)
    if (clocks_on)
      env.ring_cycle++;

  always @(negedge core_clk)
    if (clocks_on) begin
      for (int h = 0; h < HOSTS; h++) begin
        env.host_rx_ready[h] = host_rx_ready[h];
        env.host_tx_valid[h] = host_tx_valid[h];
        env.host_tx_data[h] = host_tx_data[h];
      end
      env.qm_out_valid = qm_out_valid;
      env.qm_out_data = qm_out_data;
      env.qm_in_ready = qm_in_ready;
      env.core_step();
      for (int h = 0; h < HOSTS; h++) begin
        host_rx_valid[h] = env.host_rx_valid[h];
        host_rx_data[h] = env.host_rx_data[h];
        host_tx_ready[h] = env.host_tx_ready[h];
      end
      qm_in_valid = env.qm_in_valid;
      qm_in_data = env.qm_in_data;
      qm_out_ready = env.qm_out_ready;
    end

  always @(negedge ring_clk)
    if (clocks_on) begin
      env.ring_req_ready = ring_req_ready;
      env.ring_rsp_valid = ring_rsp_valid;
      env.ring_rsp_rdata = ring_rsp_rdata;
      env.ring_rsp_error = ring_rsp_error;
      env.ring_step();
      ring_req_valid = env.ring_req_valid;
      ring_req_write = env.ring_req_write;
      ring_req_addr = env.ring_req_addr;
      ring_req_wdata = env.ring_req_wdata;
      ring_rsp_ready = env.ring_rsp_ready;
    end

  initial begin
    wait (clocks_on);
    forever begin
      @(env.pins);
      core_rst_n = env.core_reset_pin;
      ring_rst_n = env.ring_reset_pin;
    end
  end

  // By the third ring edge every register of both domains is in reset
  initial begin
    wait (clocks_on);
    repeat (3) @(posedge ring_clk);
    $asserton;
  end

  // Watchdog
  initial begin
    int limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(1.0 * limit_ns);
    bench_log::fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test_name;
    string period_text;
    longint seed_value;
    int trace_port;
    realtime period;
    test_name = "workload";
    seed_value = 1;
    period = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("errors_shown=%d", bench_log::limit));
    if ($value$plusargs("period_ns=%s", period_text))
      period = period_text.atoreal();
    core_high = real'(int'(period * 500.0)) / 1000.0;
    core_low = period - core_high;
    for (int h = 0; h < HOSTS; h++) begin
      host_rx_valid[h] = 1'b0;
      host_rx_data[h] = '0;
      host_tx_ready[h] = 1'b0;
    end
    qm_in_valid = 1'b0;
    qm_in_data = '0;
    qm_out_ready = 1'b0;
    ring_req_valid = 1'b0;
    ring_req_write = 1'b0;
    ring_req_addr = '0;
    ring_req_wdata = '0;
    ring_rsp_ready = 1'b0;
    env = new(test_name, 64'(seed_value), period);
    if ($value$plusargs("trace_port=%d", trace_port))
      env.sb.trace[trace_port] = 1;
    $display("NOTE test %s, seed %0d, core clock %0.3f ns", test_name, seed_value, period);

    // Both resets fall before the first clock edge. The synchronizers' plain stages and the
    // partitions' reset registers have no reset of their own, so from an unknown start the
    // internal resets stay high for the first edges. The RTL's assertions are therefore held off
    // until the resets have reached every register.
    $assertoff;
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    clocks_on = 1;

    env.power_on_reset();
    env.run_test();

    if (bench_log::errors == 0) begin
      $display("NOTE %0d words checked, %0d ring accesses, longest ring access %0d cycles",
               env.sb.words_checked, env.ring.accesses, env.ring.longest);
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", bench_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
