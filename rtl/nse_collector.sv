// -----------------------------------------------------------------------------
// nse_collector.sv
// Result readout chains, output FIFO and result port
// -----------------------------------------------------------------------------
module nse_collector
  import nse_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pass_done,
  input  logic [1:0]      done_pass,
  input  logic            done_step_last,
  input  logic [5:0]      step_num,
  output logic            undrained,
  output logic            collector_idle,
  output logic [1:0]      rd_lane,
  output logic            rd_capture,
  output logic            shift_west,
  output logic            shift_east,
  input  logic [OP_W-1:0] chain_west,
  input  logic [OP_W-1:0] chain_east,
  output logic            res_valid,
  output logic [31:0]     res_data,
  input  logic            res_ready,
  output logic            word_valid,
  output logic [1:0]      word_pass,
  output logic [4:0]      word_node,
  output logic [OP_W-1:0] word_data,
  output logic [5:0]      word_step
);

  localparam int          FIFO_DEPTH    = 8;
  localparam logic [2:0]  LAST_POSITION = 3'(TILES - 1);
  localparam logic [1:0]  LAST_LANE     = 2'(LANES - 1);

  // ---------------------------------------------------------------------------
  // Pass waiting in the tile result registers
  // ---------------------------------------------------------------------------
  logic       pending_valid;
  logic [1:0] pending_pass;
  logic       pending_step_last;
  logic [5:0] pending_step;
  logic [1:0] capture_lane;

  logic       chain_busy;
  logic [2:0] chain_position;
  logic [1:0] chain_lane;
  logic [1:0] chain_pass;
  logic       chain_step_last;
  logic [5:0] chain_step;

  logic       take_west;
  logic       take_east;
  logic       fifo_room;
  logic       shift_go;
  logic       capture_go;
  logic       capture_final;
  logic [3:0] fifo_count;
  logic       pending_clk;
  logic       chain_clk;

  assign fifo_room     = (fifo_count
                          + 4'(shift_west | shift_east)
                          + 4'(take_west | take_east)) < 4'(FIFO_DEPTH);
  assign shift_go      = chain_busy & fifo_room;
  assign capture_go    = pending_valid & (~chain_busy | (shift_go & (chain_position == LAST_POSITION)));
  assign capture_final = capture_go & (capture_lane == LAST_LANE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pass_done) begin
      pending_valid <= 1'b1;
    end else if (capture_final) begin
      pending_valid <= 1'b0;
    end
  end

  // A gate whose registers have a reset stays open while the reset is low, so
  // that a simulation starting in reset gives them an edge to reset on.
  nse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pass_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_pass      <= '0;
      pending_step_last <= 1'b0;
      pending_step      <= '0;
    end else begin
      pending_pass      <= done_pass;
      pending_step_last <= done_step_last;
      pending_step      <= step_num;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lane <= '0;
    end else if (capture_final) begin
      capture_lane <= '0;
    end else if (capture_go) begin
      capture_lane <= capture_lane + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane held in the readout chains
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_busy     <= 1'b0;
      chain_position <= '0;
    end else if (capture_go) begin
      chain_busy     <= 1'b1;
      chain_position <= '0;
    end else if (shift_go) begin
      chain_busy     <= chain_position != LAST_POSITION;
      chain_position <= chain_position + 3'd1;
    end
  end

  nse_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (capture_go | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_lane      <= '0;
      chain_pass      <= '0;
      chain_step_last <= 1'b0;
      chain_step      <= '0;
    end else begin
      chain_lane      <= capture_lane;
      chain_pass      <= pending_pass;
      chain_step_last <= pending_step_last;
      chain_step      <= pending_step;
    end
  end

  // Heads alternate west and east, giving tiles 2, 3, 1, 4, 0, 5
  logic [2:0] position_tile;
  logic [4:0] position_node;
  logic       position_final;

  always_comb begin
    case (chain_position)
      3'd0:    position_tile = 3'd2;
      3'd1:    position_tile = 3'd3;
      3'd2:    position_tile = 3'd1;
      3'd3:    position_tile = 3'd4;
      3'd4:    position_tile = 3'd0;
      default: position_tile = 3'd5;
    endcase
  end

  assign position_node  = 5'(position_tile * LANES) + 5'(chain_lane);
  assign position_final = chain_step_last & (chain_lane == LAST_LANE) & (chain_position == LAST_POSITION);

  // ---------------------------------------------------------------------------
  // Site commands
  // ---------------------------------------------------------------------------
  logic [4:0] command_node;
  logic [1:0] command_pass;
  logic [5:0] command_step;
  logic       command_final;
  logic       capture_final_command;
  logic       command_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_capture            <= 1'b0;
      capture_final_command <= 1'b0;
      shift_west            <= 1'b0;
      shift_east            <= 1'b0;
    end else begin
      rd_capture            <= capture_go;
      capture_final_command <= capture_final;
      shift_west            <= shift_go & ~chain_position[0];
      shift_east            <= shift_go & chain_position[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_lane <= '0;
    end else if (capture_go) begin
      rd_lane <= capture_lane;
    end
  end

  nse_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (shift_go | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_node  <= '0;
      command_pass  <= '0;
      command_step  <= '0;
      command_final <= 1'b0;
    end else begin
      command_node  <= position_node;
      command_pass  <= chain_pass;
      command_step  <= chain_step;
      command_final <= position_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Head capture
  // ---------------------------------------------------------------------------
  // The sites register every command, so a head is taken two edges after its
  // shift command, at the edge where the sites shift.
  logic [4:0] take_node;
  logic [1:0] take_pass;
  logic [5:0] take_step;
  logic       take_final;
  logic       capture_final_site;
  logic       take_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_west          <= 1'b0;
      take_east          <= 1'b0;
      capture_final_site <= 1'b0;
    end else begin
      take_west          <= shift_west;
      take_east          <= shift_east;
      capture_final_site <= capture_final_command;
    end
  end

  nse_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (shift_west | shift_east | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_node  <= '0;
      take_pass  <= '0;
      take_step  <= '0;
      take_final <= 1'b0;
    end else begin
      take_node  <= command_node;
      take_pass  <= command_pass;
      take_step  <= command_step;
      take_final <= command_final;
    end
  end

  // The last lane is in the chains at the edge after capture_final_site, and
  // the result registers may load again from that edge on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      undrained <= 1'b0;
    end else if (pass_done) begin
      undrained <= 1'b1;
    end else if (capture_final_site) begin
      undrained <= 1'b0;
    end
  end

  assign collector_idle = ~undrained & ~chain_busy & ~shift_west & ~shift_east & ~take_west & ~take_east;

  // ---------------------------------------------------------------------------
  // Crossbar feed
  // ---------------------------------------------------------------------------
  assign word_valid = take_west | take_east;
  assign word_data  = take_west ? chain_west : chain_east;
  assign word_pass  = take_pass;
  assign word_node  = take_node;
  assign word_step  = take_step;

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------
  logic [31:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        output_load;

  assign output_load = (fifo_count != 4'd0) & (~res_valid | res_ready);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_word;

    nse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid & (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {take_final, word_pass, word_node, word_data};
    end

    assign fifo_word[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(word_valid);
      read_pointer  <= read_pointer + 3'(output_load);
      fifo_count    <= fifo_count + 4'(word_valid) - 4'(output_load);
    end
  end

  // ---------------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------------
  logic output_clk;

  nse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= fifo_word[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= output_load | (res_valid & ~res_ready);
    end
  end

endmodule
