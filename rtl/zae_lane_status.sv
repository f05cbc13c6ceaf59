// Lane status queue: up to three messages per lane cycle in, one per core cycle out.
module zae_lane_status
  import zae_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_lane,
  input  logic                         core_reset,
  input  logic                         lane_reset,

  input  logic [2:0]                   message_valid,
  input  logic [2:0][2:0]              message_code,
  input  logic [2:0][ENTRY_W-1:0]      message_entry,
  input  logic [2:0][1:0]              message_die,

  output logic                         st_valid,
  output logic [2:0]                   st_code,
  output logic [ENTRY_W-1:0]           st_entry,
  output logic [1:0]                   st_die,
  output logic                         lr_active
);

  // Four entries are enough: the lane writes at most three per lane cycle, and the core
  // reads one in each of the three core cycles before the lane's next edge sees them gone.
  logic [3:0][2:0]         queue_code;
  logic [3:0][ENTRY_W-1:0] queue_entry;
  logic [3:0][1:0]         queue_die;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0][1:0]         position;
  logic [2:0]              write_count;
  logic                    queue_ready;

  // lane side
  assign position[0] = write_pointer[1:0];
  assign position[1] = position[0] + {1'b0, message_valid[0]};
  assign position[2] = position[1] + {1'b0, message_valid[1]};
  assign write_count = {2'b0, message_valid[0]} + {2'b0, message_valid[1]} + {2'b0, message_valid[2]};

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + write_count;
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int k = 0; k < 3; k++) begin
      if (message_valid[k]) begin
        queue_code[position[k]] <= message_code[k];
        queue_entry[position[k]] <= message_entry[k];
        queue_die[position[k]] <= message_die[k];
      end
    end
  end

  // core side output register, shared with lr_active
  assign queue_ready = write_pointer != read_pointer;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_pointer <= '0;
      st_valid <= 1'b0;
      st_code <= '0;
      st_entry <= '0;
      st_die <= '0;
      lr_active <= 1'b1;
    end else begin
      lr_active <= 1'b0;
      st_valid <= queue_ready;
      if (queue_ready) begin
        read_pointer <= read_pointer + 3'd1;
        st_code <= queue_code[read_pointer[1:0]];
        st_entry <= queue_entry[read_pointer[1:0]];
        st_die <= queue_die[read_pointer[1:0]];
      end
    end
  end

endmodule
