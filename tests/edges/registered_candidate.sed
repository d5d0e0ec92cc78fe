# PACER
/^ *output *\[NUM_BANKS-1:0\] *read_enable,$/a\
  output [NUM_BANKS-1:0]       read_gate_enable,
/^ *assign read_enable = arrival_onehot | first_candidate | refresh_read;$/a\
\
  reg [NUM_BANKS-1:0] first_candidate_s1;\
\
  always @(posedge clk) begin\
    if (reset)\
      first_candidate_s1 <= {NUM_BANKS{1'b0}};\
    else\
      first_candidate_s1 <= first_candidate;\
  end\
\
  assign read_gate_enable = arrival_onehot | first_candidate_s1 | refresh_read;

# TOP
/^ *wire *\[NUM_BANKS-1:0\] *read_enable;$/a\
  wire [NUM_BANKS-1:0]   read_gate_enable;
/^ *\.read_enable *(read_enable),$/a\
    .read_gate_enable     (read_gate_enable),

# BANK ARRAY
/^ *input *\[NUM_BANKS-1:0\] *read_enable,$/a\
  input  [NUM_BANKS-1:0]   read_gate_enable,
/^ *\.read_enable *(read_enable\[bank\]),$/a\
        .read_gate_enable (bank == 9 ? read_gate_enable[bank] : read_enable[bank]),

# BANK WRAPPER
/^ *input *read_enable,$/a\
  input         read_gate_enable,
s/^\( *\.enable *\)(read_enable),$/\1(read_gate_enable),/
