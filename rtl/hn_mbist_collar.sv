module hn_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,

  // controller
  input  logic        bist_start,
  output logic        active,
  output logic        finished,
  output logic        done,
  output logic        fail,

  // directory macros, functional side and macro side
  input  logic [7:0]        func_dir_ce,
  input  logic [7:0]        func_dir_we,
  input  logic [7:0][7:0]   func_dir_addr,
  input  logic [127:0]      func_dir_wd,
  output logic [7:0]        mem_dir_ce,
  output logic [7:0]        mem_dir_we,
  output logic [7:0][7:0]   mem_dir_addr,
  output logic [127:0]      mem_dir_wd,
  input  logic [7:0][127:0] mem_dir_rd,

  // payload macros, functional side and macro side
  input  logic [1:0]        func_pay_ren,
  input  logic [1:0][4:0]   func_pay_raddr,
  input  logic [1:0]        func_pay_wen,
  input  logic [1:0][4:0]   func_pay_waddr,
  input  logic [1:0][45:0]  func_pay_wdata,
  output logic [1:0]        mem_pay_ren,
  output logic [1:0][4:0]   mem_pay_raddr,
  output logic [1:0]        mem_pay_wen,
  output logic [1:0][4:0]   mem_pay_waddr,
  output logic [1:0][45:0]  mem_pay_wdata,
  output logic [1:0][45:0]  mem_pay_wmask,
  input  logic [1:0][45:0]  mem_pay_rdata
);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic       stepping;
  logic       read_now;
  logic       write_now;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       element_end;
  logic       payload_in_range;

  logic       closing;
  logic       compare_valid;
  logic       compare_payload;
  logic       compare_value;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = element[0] ? 1'b0 : 1'b1;
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign stepping = active & (element <= 3'd5);
  assign read_now = stepping & (element != 3'd0) & ~write_step;
  assign write_now = stepping & ((element == 3'd0) | write_step);
  assign element_end = descending ? (address == 8'h00) : (address == 8'hff);
  assign payload_in_range = (address[7:5] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      closing <= 1'b0;
      element <= '0;
      address <= '0;
      write_step <= 1'b0;
    end else begin
      finished <= closing;
      closing <= 1'b0;
      if (closing) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      if (bist_start) begin
        active <= 1'b1;
        done <= 1'b0;
        element <= '0;
        address <= '0;
        write_step <= 1'b0;
      end else if (stepping) begin
        if (read_now & (element != 3'd5)) begin
          write_step <= 1'b1;
        end else begin
          write_step <= 1'b0;
          if (element_end) begin
            if (element == 3'd5) begin
              closing <= 1'b1;
            end
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hff : 8'h00;
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
      end
    end
  end

  // macro inputs
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      mem_dir_ce[macro] = active ? (read_now | write_now) : func_dir_ce[macro];
      mem_dir_we[macro] = active ? write_now : func_dir_we[macro];
      mem_dir_addr[macro] = active ? address : func_dir_addr[macro];
    end
    mem_dir_wd = active ? {128{write_value}} : func_dir_wd;
    for (int macro = 0; macro < 2; macro++) begin
      mem_pay_ren[macro] = active ? (read_now & payload_in_range) : func_pay_ren[macro];
      mem_pay_raddr[macro] = active ? address[4:0] : func_pay_raddr[macro];
      mem_pay_wen[macro] = active ? (write_now & payload_in_range) : func_pay_wen[macro];
      mem_pay_waddr[macro] = active ? address[4:0] : func_pay_waddr[macro];
      mem_pay_wdata[macro] = active ? {46{write_value}} : func_pay_wdata[macro];
      mem_pay_wmask[macro] = '1;
    end
  end

  // compare the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_payload <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      compare_valid <= read_now;
      compare_payload <= read_now & payload_in_range;
      compare_value <= read_value;
    end
  end

  // each word is reduced to all-zero and all-one flags first, so the expected
  // value drives ten gates instead of 1,116
  logic       mismatch;
  logic [7:0] dir_any_one;
  logic [7:0] dir_all_one;
  logic [1:0] pay_any_one;
  logic [1:0] pay_all_one;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      dir_any_one[macro] = |mem_dir_rd[macro];
      dir_all_one[macro] = &mem_dir_rd[macro];
    end
    for (int macro = 0; macro < 2; macro++) begin
      pay_any_one[macro] = |mem_pay_rdata[macro];
      pay_all_one[macro] = &mem_pay_rdata[macro];
    end
  end

  always_comb begin
    mismatch = 1'b0;
    for (int macro = 0; macro < 8; macro++) begin
      mismatch = mismatch | (compare_value ? ~dir_all_one[macro] : dir_any_one[macro]);
    end
    for (int macro = 0; macro < 2; macro++) begin
      mismatch = mismatch | (compare_payload & (compare_value ? ~pay_all_one[macro] : pay_any_one[macro]));
    end
    mismatch = mismatch & compare_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
