// Zone command applied to one zone table entry
module zae_zone_edit
  import zae_pkg::*;
(
  input  logic [2:0]  op,
  input  logic [19:0] arg,
  input  logic [63:0] entry,
  input  logic        busy,
  output logic [63:0] result,
  output logic        error,
  output logic        reset,
  output logic        write
);

  logic [19:0] write_pointer;
  logic [19:0] alloc_pointer;
  logic [19:0] capacity;
  logic [2:0]  state;
  logic        locked;

  assign write_pointer = entry[19:0];
  assign alloc_pointer = entry[39:20];
  assign capacity = entry[59:40];
  assign state = entry[62:60];
  assign locked = (state == ZS_READONLY) || (state == ZS_OFFLINE);

  always_comb begin
    result = entry;
    error = 1'b0;
    reset = 1'b0;
    case (op)
      ZCMD_READ: begin
        result = entry;
      end
      ZCMD_RESET: begin
        error = busy || (state == ZS_OFFLINE);
        reset = !error;
        if (!error) begin
          result = {1'b0, ZS_EMPTY, capacity, 20'd0, 20'd0};
        end
      end
      ZCMD_FINISH: begin
        error = locked;
        if (!error) begin
          result = {1'b0, ZS_FULL, capacity, alloc_pointer, write_pointer};
        end
      end
      ZCMD_SET_CAPACITY: begin
        error = (state != ZS_EMPTY) || (arg[4:0] != 5'd0);
        if (!error) begin
          result = {1'b0, state, arg, alloc_pointer, write_pointer};
        end
      end
      ZCMD_SET_STATE: begin
        // A locked zone takes no flush or finish, so a partial unit would never be padded
        // and its appends would never get their finals.
        error = ((arg[2:0] != ZS_READONLY) && (arg[2:0] != ZS_OFFLINE)) || (alloc_pointer[4:0] != 5'd0);
        if (!error) begin
          result = {1'b0, arg[2:0], capacity, alloc_pointer, write_pointer};
        end
      end
      default: begin
        error = 1'b1;
      end
    endcase
    write = !error && (op != ZCMD_READ);
  end

endmodule
