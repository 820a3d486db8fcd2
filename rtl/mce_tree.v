module mce_tree #(
  parameter BANDS = 4,
  parameter BUCKETS = 8 * BANDS
) (
  input  wire [BUCKETS-1:0]         head_valid,
  input  wire [BUCKETS*16-1:0]      head_qty,
  input  wire [BUCKETS*BUCKETS-1:0] head_older,
  input  wire [15:0]                aggressor_qty,
  input  wire [15:0]                aggressor_threshold,
  input  wire [7:0]                 class_met,
  output wire [BUCKETS-1:0]         winner,
  output wire                       found,
  output wire [BUCKETS-1:0]         head_covered,
  output wire [BUCKETS-1:0]         head_reaches
);

  wire [BUCKETS-1:0] eligible;

  genvar i;
  genvar j;

  // leaf eligibility
  generate
    for (i = 0; i < BUCKETS; i = i + 1) begin : leaf
      wire [15:0] qty = head_qty[16*i +: 16];
      wire meets_threshold = (qty >= aggressor_threshold);
      wire meets_aggressor = (qty >= aggressor_qty);
      wire covered = (aggressor_qty >= qty);

      assign head_covered[i] = covered;
      assign head_reaches[i] = meets_aggressor;
      assign eligible[i] = head_valid[i] & (meets_threshold | meets_aggressor) & (class_met[i / BANDS] | covered);
    end
  endgenerate

  // a leaf wins when its head is older than every other eligible head
  generate
    for (i = 0; i < BUCKETS; i = i + 1) begin : row
      wire [BUCKETS-1:0] beats;

      for (j = 0; j < BUCKETS; j = j + 1) begin : column
        if (j == i) begin : self
          assign beats[j] = eligible[i];
        end else begin : other
          assign beats[j] = ~eligible[j] | head_older[BUCKETS*i + j];
        end
      end

      assign winner[i] = &beats;
    end
  endgenerate

  assign found = |eligible;

endmodule
