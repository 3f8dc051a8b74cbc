// Measurement and error records, beat 0 in bits 63:0 and beat 1 in bits 127:64
module record_format (
  input  logic               is_error,
  input  logic [12:0]        command_low,
  input  logic [50:0]        command_high,
  input  logic [3:0]         error_code,
  input  logic [3:0]         status,
  input  logic [15:0]        count,
  input  logic signed [19:0] delay,
  input  logic [3:0]         shift,
  input  logic signed [15:0] doppler,
  input  logic [11:0]        window [4],
  input  logic [15:0]        rsrp_code,
  output logic [127:0]       record
);

  logic [63:0] measurement_first;
  logic [63:0] measurement_second;
  logic [63:0] error_first;
  logic [63:0] error_second;

  assign measurement_first = {5'd0, shift, delay, count, status, command_low,
                              srs_pkg::RECORD_MEASUREMENT};
  assign measurement_second = {rsrp_code, window[3][11:4], window[2][11:4], window[1][11:4],
                               window[0][11:4], doppler};
  assign error_first = {45'd0, error_code, command_low, srs_pkg::RECORD_ERROR};
  assign error_second = {command_high, command_low};

  assign record = is_error ? {error_second, error_first} : {measurement_second, measurement_first};

endmodule
