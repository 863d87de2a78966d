`timescale 1ns/1ps
// Requestor port driver with its write data and read lines
module core_driver
  import kulan_tb_pkg::*;
  import reference_model_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        checks_on,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [31:0] req_addr,
  output logic [3:0]  req_id,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic [3:0]  rd_id,
  input  logic        rd_last,
  input  logic        rd_error
);

  request_t presented;
  bit [3:0] presented_id;
  bit presenting;
  bit [255:0] data_queue [$];
  int data_word;
  int reset_cycles;
  bit reset_reported;
  bit line_open;
  bit [3:0] line_id;
  int line_words;
  bit [255:0] line_data;
  bit [3:0] line_errors;
  real ready_since_ns;
  real port_free_ns;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_id = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    rd_ready = 1'b0;
  end

  function automatic int free_id();
    int start;
    start = $urandom % IDS;
    for (int i = 0; i < IDS; i++)
      if (!scoreboard.id_outstanding(CORE, (start + i) % IDS))
        return (start + i) % IDS;
    return -1;
  endfunction

  // Put the next queued request on the port, or drop req_valid
  function automatic void present_next();
    int id;
    if (request_queue[CORE].size() == 0 || $urandom % 100 < request_gap_percent[CORE]) begin
      req_valid <= 1'b0;
      return;
    end
    id = request_queue[CORE][0].write ? int'($urandom % IDS) : free_id();
    if (id < 0) begin
      req_valid <= 1'b0;
      return;
    end
    presented = request_queue[CORE].pop_front();
    presented_id = 4'(id);
    presenting = 1'b1;
    req_valid <= 1'b1;
    req_write <= presented.write;
    req_addr <= presented.address;
    req_id <= 4'(id);
  endfunction

  function automatic void present_data();
    if (data_queue.size() != 0 && $urandom % 100 >= data_gap_percent[CORE]) begin
      wr_valid <= 1'b1;
      wr_data <= data_queue[0][64*data_word +: 64];
    end else if (data_queue.size() == 0 && early_write_data[CORE] && req_valid && presented.write) begin
      wr_valid <= 1'b1;
      wr_data <= presented.data[63:0];
    end else begin
      wr_valid <= 1'b0;
    end
  endfunction

  function automatic void take_word();
    line_data[64*line_words +: 64] = rd_data;
    line_errors[line_words] = rd_error;
    line_words++;
    if (rd_last) begin
      if (line_words != 4)
        fail("read data", $sformatf("core %0d ID %0d: rd_last on word %0d", CORE, line_id, line_words - 1));
      else begin
        lines_received[CORE]++;
        // Read return counts only for a line that found the port ready and idle
        scoreboard.line_returned(CORE, line_id, line_data, line_errors,
                                 read_ready_mode[CORE] != READY_ALWAYS ? -1.0 :
                                 ready_since_ns > port_free_ns ? ready_since_ns : port_free_ns);
      end
      port_free_ns = $realtime;
      line_open = 1'b0;
    end else if (line_words == 4) begin
      fail("read data", $sformatf("core %0d ID %0d: no rd_last on the fourth word", CORE, line_id));
      line_open = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_cycles++;
      if (checks_on && reset_cycles >= 2 && !reset_reported &&
          (req_ready !== 1'b0 || wr_ready !== 1'b0 || rd_valid !== 1'b0)) begin
        fail("reset levels", $sformatf("core %0d in reset: req_ready %b wr_ready %b rd_valid %b",
             CORE, req_ready, wr_ready, rd_valid));
        reset_reported = 1'b1;
      end
      data_queue.delete();
      data_word = 0;
      line_open = 1'b0;
      presenting = 1'b0;
      wr_valid <= 1'b0;
      rd_ready <= read_ready_mode[CORE] == READY_ALWAYS;
      if (present_from_release)
        present_next();
      else
        req_valid <= 1'b0;
    end else if (checks_on) begin
      reset_cycles = 0;
      reset_reported = 1'b0;

      // Write data in acceptance order
      if (wr_valid && wr_ready) begin
        if (data_queue.size() == 0) begin
          fail("write data", $sformatf("core %0d: wr_ready took a word with no accepted write waiting for data", CORE));
        end else begin
          data_word++;
          if (data_word == 4) begin
            void'(data_queue.pop_front());
            data_word = 0;
            scoreboard.write_data_taken(CORE);
          end
        end
      end

      // Requests
      if (req_valid && req_ready) begin
        requests_accepted[CORE]++;
        presenting = 1'b0;
        if (presented.write) begin
          scoreboard.write_accepted(CORE, presented.address, presented.data);
          data_queue.push_back(presented.data);
          if (data_queue.size() > 8)
            fail("write limit", $sformatf("core %0d: %0d accepted writes waiting for data", CORE, data_queue.size()));
        end else begin
          scoreboard.read_accepted(CORE, presented_id, presented.address);
        end
        present_next();
      end else if (!req_valid) begin
        present_next();
      end

      if (!wr_valid || wr_ready)
        present_data();

      // Read lines, four contiguous words each
      if (rd_valid && rd_ready) begin
        if (!scoreboard.id_outstanding(CORE, rd_id))
          fail("read data", $sformatf("core %0d: word with ID %0d and no read waiting", CORE, rd_id));
        if (!line_open) begin
          line_open = 1'b1;
          line_id = rd_id;
          line_words = 0;
          line_errors = '0;
        end else if (rd_id != line_id) begin
          fail("read data", $sformatf("core %0d: ID %0d word inside the line of ID %0d", CORE, rd_id, line_id));
        end
        take_word();
        if (read_ready_mode[CORE] == READY_COUNTED)
          words_to_take[CORE]--;
      end
      if (!rd_ready)
        ready_since_ns = $realtime;
      case (read_ready_mode[CORE])
        READY_ALWAYS: rd_ready <= 1'b1;
        READY_RANDOM: rd_ready <= $urandom % 100 < 60;
        READY_COUNTED: rd_ready <= words_to_take[CORE] > 0;
        default: rd_ready <= 1'b0;
      endcase
    end
    driver_idle[CORE] = !presenting && data_queue.size() == 0 && !line_open;
  end

endmodule
