// Newest pose, loaded from the pose pins on pose_valid
module pose_latch
  import olc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pose_valid,
  input  logic [15:0] pose_yaw_cos,
  input  logic [15:0] pose_yaw_sin,
  input  logic [15:0] pose_offset_x,
  input  logic [15:0] pose_offset_y,
  input  logic [15:0] pose_pitch,
  output logic [15:0] latched_cos,
  output logic [15:0] latched_sin,
  output logic [15:0] latched_ox,
  output logic [15:0] latched_oy,
  output logic [15:0] latched_pitch
);

  always_ff @(posedge clk) begin
    if (rst) begin
      latched_cos <= POSE_COS_ONE;
      latched_sin <= '0;
      latched_ox <= '0;
      latched_oy <= '0;
      latched_pitch <= '0;
    end else if (pose_valid) begin
      latched_cos <= pose_yaw_cos;
      latched_sin <= pose_yaw_sin;
      latched_ox <= pose_offset_x;
      latched_oy <= pose_offset_y;
      latched_pitch <= pose_pitch;
    end
  end

endmodule
