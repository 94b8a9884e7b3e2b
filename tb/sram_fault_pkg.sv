// Stuck-bit injection for the instruction SRAM model
package sram_fault_pkg;

  bit armed = 1'b0;
  int target_lane = -1;
  int target_bit = 0;
  int target_address = -1;
  bit stuck_value = 1'b0;
  int instances_seen [64] = '{default: 0};

  // The lane is the last decimal number in the instance path
  function automatic int lane_from_path(string path);
    int value = -1;
    int digits = 0;
    int current = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] >= "0" && path[i] <= "9") begin
        current = (digits == 0) ? (path[i] - "0") : (current * 10 + (path[i] - "0"));
        digits++;
      end else begin
        if (digits != 0) value = current;
        digits = 0;
      end
    end
    if (digits != 0) value = current;
    return value;
  endfunction

  function automatic void register_instance(int lane);
    if (lane >= 0 && lane < 64) instances_seen[lane]++;
  endfunction

  function automatic logic [63:0] apply(int lane, logic [7:0] address, logic [63:0] data);
    logic [63:0] result = data;
    if (armed && lane == target_lane && (target_address < 0 || target_address == int'(address)))
      result[target_bit] = stuck_value;
    return result;
  endfunction

endpackage
