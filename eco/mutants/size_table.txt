# Mutants of the patched size table

# Each mutant replaces whole lines of the patched RTL. A "-" line must match
# exactly one line of its file, leading blanks aside, and the "+" line takes its
# place with the same indentation.

mutant forward_entry_only
file rtl/slice/size_table.sv
- assign forward = performing && same_index;
+ assign forward = performing && look_index_q[7:0] == pending_index[7:0];

mutant codes_from_bank
file rtl/slice/size_table.sv
- codes_q <= forward ? pending_codes : out_codes;
+ codes_q <= out_codes;

mutant retag_never
file rtl/slice/size_table.sv
- assign retag = performing && same_sector && !same_tag;
+ assign retag = 1'b0;

mutant keyed_on_pending
file rtl/slice/size_table.sv
- assign forward = performing && same_index;
+ assign forward = pending && same_index;
- assign retag = performing && same_sector && !same_tag;
+ assign retag = pending && same_sector && !same_tag;

mutant forward_without_entry_bits
file rtl/slice/size_table.sv
- assign forward = performing && same_index;
+ assign forward = performing && look_index_q[25:3] == pending_index[25:3];

mutant hit_from_bank_on_forward
file rtl/slice/size_table.sv
- result_hit_q <= forward || (hit_q && !retag);
+ result_hit_q <= forward ? hit_q : hit_q && !retag;

mutant forward_without_write
file rtl/slice/size_table.sv
- assign forward = performing && same_index;
+ assign forward = same_index;

mutant same_index_without_bit_0
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = look_index_q[25:1] == pending_index[25:1];

mutant same_index_without_bit_1
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:2], look_index_q[0]} == {pending_index[25:2], pending_index[0]};

mutant same_index_without_bit_2
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:3], look_index_q[1:0]} == {pending_index[25:3], pending_index[1:0]};

mutant same_index_without_bit_3
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:4], look_index_q[2:0]} == {pending_index[25:4], pending_index[2:0]};

mutant same_index_without_bit_4
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:5], look_index_q[3:0]} == {pending_index[25:5], pending_index[3:0]};

mutant same_index_without_bit_5
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:6], look_index_q[4:0]} == {pending_index[25:6], pending_index[4:0]};

mutant same_index_without_bit_6
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:7], look_index_q[5:0]} == {pending_index[25:7], pending_index[5:0]};

mutant same_index_without_bit_7
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:8], look_index_q[6:0]} == {pending_index[25:8], pending_index[6:0]};

mutant same_index_without_bit_8
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:9], look_index_q[7:0]} == {pending_index[25:9], pending_index[7:0]};

mutant same_index_without_bit_9
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:10], look_index_q[8:0]} == {pending_index[25:10], pending_index[8:0]};

mutant same_index_without_bit_10
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:11], look_index_q[9:0]} == {pending_index[25:11], pending_index[9:0]};

mutant same_index_without_bit_11
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:12], look_index_q[10:0]} == {pending_index[25:12], pending_index[10:0]};

mutant same_index_without_bit_12
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:13], look_index_q[11:0]} == {pending_index[25:13], pending_index[11:0]};

mutant same_index_without_bit_13
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:14], look_index_q[12:0]} == {pending_index[25:14], pending_index[12:0]};

mutant same_index_without_bit_14
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:15], look_index_q[13:0]} == {pending_index[25:15], pending_index[13:0]};

mutant same_index_without_bit_15
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:16], look_index_q[14:0]} == {pending_index[25:16], pending_index[14:0]};

mutant same_index_without_bit_16
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:17], look_index_q[15:0]} == {pending_index[25:17], pending_index[15:0]};

mutant same_index_without_bit_17
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:18], look_index_q[16:0]} == {pending_index[25:18], pending_index[16:0]};

mutant same_index_without_bit_18
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:19], look_index_q[17:0]} == {pending_index[25:19], pending_index[17:0]};

mutant same_index_without_bit_19
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:20], look_index_q[18:0]} == {pending_index[25:20], pending_index[18:0]};

mutant same_index_without_bit_20
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:21], look_index_q[19:0]} == {pending_index[25:21], pending_index[19:0]};

mutant same_index_without_bit_21
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:22], look_index_q[20:0]} == {pending_index[25:22], pending_index[20:0]};

mutant same_index_without_bit_22
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:23], look_index_q[21:0]} == {pending_index[25:23], pending_index[21:0]};

mutant same_index_without_bit_23
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25:24], look_index_q[22:0]} == {pending_index[25:24], pending_index[22:0]};

mutant same_index_without_bit_24
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = {look_index_q[25], look_index_q[23:0]} == {pending_index[25], pending_index[23:0]};

mutant same_index_without_bit_25
file rtl/slice/size_table.sv
- assign same_index = look_index_q == pending_index;
+ assign same_index = look_index_q[24:0] == pending_index[24:0];

mutant same_tag_without_bit_8
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = look_index_q[25:9] == pending_index[25:9];

mutant same_tag_without_bit_9
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:10], look_index_q[8]} == {pending_index[25:10], pending_index[8]};

mutant same_tag_without_bit_10
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:11], look_index_q[9:8]} == {pending_index[25:11], pending_index[9:8]};

mutant same_tag_without_bit_11
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:12], look_index_q[10:8]} == {pending_index[25:12], pending_index[10:8]};

mutant same_tag_without_bit_12
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:13], look_index_q[11:8]} == {pending_index[25:13], pending_index[11:8]};

mutant same_tag_without_bit_13
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:14], look_index_q[12:8]} == {pending_index[25:14], pending_index[12:8]};

mutant same_tag_without_bit_14
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:15], look_index_q[13:8]} == {pending_index[25:15], pending_index[13:8]};

mutant same_tag_without_bit_15
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:16], look_index_q[14:8]} == {pending_index[25:16], pending_index[14:8]};

mutant same_tag_without_bit_16
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:17], look_index_q[15:8]} == {pending_index[25:17], pending_index[15:8]};

mutant same_tag_without_bit_17
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:18], look_index_q[16:8]} == {pending_index[25:18], pending_index[16:8]};

mutant same_tag_without_bit_18
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:19], look_index_q[17:8]} == {pending_index[25:19], pending_index[17:8]};

mutant same_tag_without_bit_19
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:20], look_index_q[18:8]} == {pending_index[25:20], pending_index[18:8]};

mutant same_tag_without_bit_20
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:21], look_index_q[19:8]} == {pending_index[25:21], pending_index[19:8]};

mutant same_tag_without_bit_21
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:22], look_index_q[20:8]} == {pending_index[25:22], pending_index[20:8]};

mutant same_tag_without_bit_22
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:23], look_index_q[21:8]} == {pending_index[25:23], pending_index[21:8]};

mutant same_tag_without_bit_23
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25:24], look_index_q[22:8]} == {pending_index[25:24], pending_index[22:8]};

mutant same_tag_without_bit_24
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = {look_index_q[25], look_index_q[23:8]} == {pending_index[25], pending_index[23:8]};

mutant same_tag_without_bit_25
file rtl/slice/size_table.sv
- assign same_tag = look_index_q[25:8] == pending_index[25:8];
+ assign same_tag = look_index_q[24:8] == pending_index[24:8];

mutant same_sector_without_bit_3
file rtl/slice/size_table.sv
- assign same_sector = look_index_q[7:3] == pending_index[7:3];
+ assign same_sector = look_index_q[7:4] == pending_index[7:4];

mutant same_sector_without_bit_4
file rtl/slice/size_table.sv
- assign same_sector = look_index_q[7:3] == pending_index[7:3];
+ assign same_sector = {look_index_q[7:5], look_index_q[3]} == {pending_index[7:5], pending_index[3]};

mutant same_sector_without_bit_5
file rtl/slice/size_table.sv
- assign same_sector = look_index_q[7:3] == pending_index[7:3];
+ assign same_sector = {look_index_q[7:6], look_index_q[4:3]} == {pending_index[7:6], pending_index[4:3]};

mutant same_sector_without_bit_6
file rtl/slice/size_table.sv
- assign same_sector = look_index_q[7:3] == pending_index[7:3];
+ assign same_sector = {look_index_q[7], look_index_q[5:3]} == {pending_index[7], pending_index[5:3]};

mutant same_sector_without_bit_7
file rtl/slice/size_table.sv
- assign same_sector = look_index_q[7:3] == pending_index[7:3];
+ assign same_sector = look_index_q[6:3] == pending_index[6:3];
