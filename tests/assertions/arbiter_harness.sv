// hpm_arbiter: output and skid registers pushed out of step by one internal signal forced for a cycle
module arbiter_harness (input logic clk);
  import assertion_harness_pkg::*;
  import hpm_pkg::*;

  logic                   rst_n = 1'b0;
  logic [7:0]             up_valid = '0;
  logic [7:0][WORD_W-1:0] up_data = '0;
  logic [7:0]             fifo_credit = '0;
  logic [7:0]             tag_credit = '0;
  logic [7:0]             up_credit;
  logic                   qm_out_valid;
  logic                   qm_out_ready = 1'b1;
  logic [WORD_W-1:0]      qm_out_data;

  hpm_arbiter dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .up_valid(up_valid),
    .up_data(up_data),
    .fifo_credit(fifo_credit),
    .tag_credit(tag_credit),
    .up_credit(up_credit),
    .qm_out_valid(qm_out_valid),
    .qm_out_ready(qm_out_ready),
    .qm_out_data(qm_out_data)
  );

  function automatic logic [WORD_W-1:0] word(int port);
    logic [WORD_W-1:0] value = '0;
    value[127:0] = {4{32'hA5C3_0000 | 32'(port)}};
    value[SB_KIND_LO +: 3] = KIND_REQUEST;
    return value;
  endfunction

  // one word from a port for one cycle
  task automatic send(int port);
    up_valid[port] = 1'b1;
    up_data[port] = word(port);
    @(negedge clk);
    up_valid[port] = 1'b0;
  endtask

  // qm_out held with port 0's word in the output register and port 1's in the skid
  task automatic fill_output_and_skid();
    qm_out_ready = 1'b0;
    send(0);
    send(1);
    @(negedge clk);
  endtask

  initial begin
    if (selected("arbiter")) begin
      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // one word through at full rate
      send(5);
      @(negedge clk);

      case (case_name())
        "holds_while_stalled": begin
          qm_out_ready = 1'b0;
          send(0);
          @(negedge clk);
          planted("output register loads port 1's word while qm_out is held (output_free forced to 1)");
          force dut.output_free = 1'b1;
          send(1);
          release dut.output_free;
          @(negedge clk);
        end
        "skid_behind_output": begin
          planted("skid register valid with the output register empty (skid_valid forced to 1)");
          force dut.skid_valid = 1'b1;
          @(negedge clk);
          release dut.skid_valid;
        end
        "no_pick_while_full": begin
          fill_output_and_skid();
          up_valid[2] = 1'b1;
          up_data[2] = word(2);
          planted("a port picked while the skid is full (advance forced to 1)");
          force dut.advance = 1'b1;
          @(negedge clk);
          release dut.advance;
          up_valid[2] = 1'b0;
        end
        "formed_word_kept": begin
          qm_out_ready = 1'b0;
          send(0);
          @(negedge clk);
          planted("port 1's word formed while the skid's clock is held low");
          force dut.skid_clk = 1'b0;
          send(1);
          @(negedge clk);
          release dut.skid_clk;
        end
        "skid_leaves_first": begin
          fill_output_and_skid();
          qm_out_ready = 1'b1;
          planted("qm_out_ready rises and the output register keeps its word (output_free forced to 0)");
          force dut.output_free = 1'b0;
          @(negedge clk);
          release dut.output_free;
          @(negedge clk);
        end
        "skid_holds": begin
          fill_output_and_skid();
          planted("the full skid reloads while qm_out is held (advance forced to 1, nothing to send)");
          force dut.advance = 1'b1;
          @(negedge clk);
          release dut.advance;
          @(negedge clk);
        end
        "credit_word_when_idle": begin
          up_valid[3] = 1'b1;
          up_data[3] = word(3);
          planted("port 3 requests and no port is granted (grant forced to 0)");
          force dut.grant = 8'h00;
          @(negedge clk);
          release dut.grant;
          up_valid[3] = 1'b0;
        end
        "no_bubble": begin
          up_valid[4] = 1'b1;
          up_data[4] = word(4);
          planted("port 4's word taken and nothing formed (next_valid forced to 0)");
          force dut.next_valid = 1'b0;
          @(negedge clk);
          release dut.next_valid;
          up_valid[4] = 1'b0;
          @(negedge clk);
        end
        "legal": ;
        default: unknown_case("arbiter");
      endcase
    end
  end

endmodule
