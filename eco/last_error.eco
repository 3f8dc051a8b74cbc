# LAST_ERROR of version 1.5 on the spare cells of release 1.4
# Nets of 1.4 by function: word[k] flops drive their complement (QN), and
# u_ahb.u_core._0429_ and _0430_ are word[0] and word[1], _0474_ is
# word[2] & word[3], and _0462_ and _0464_ hold word[9:8] and word[7:4] at 0;
# _0614_ is the access's execute write and _0244_ the complement of its write
# flag. In the
# sequencer, net11042 is a buffered copy of the pass issue, _3545_ its error
# flag, net6973 the core reset (high when running), _3548_ the complement of
# code bit 0 and _2917_ that of code bit 1 while an error issues, and the
# complements of setup_command[4:0] (the aggressor) and setup_command[5] (the
# antenna) are _0947_ to _0952_. The read value of response_data[0] and [1]
# is the complement of an OA211 and an AND3, and that of [7:2] with the write
# flag folded in is an AND5; the new term goes into their inputs with the
# most slack, C, B and E.

# Fabric decode: the range of core words takes in 0x03C
rewire \u_ahb._0369_ A1 \u_ahb._0144_

# Word select and clear
# word_low_n takes word[1:0] and the zero term of word[9:8], word_high_n
# word[3:2] and that of word[7:4]. The read select reaches eight groups, so a
# buffer drives it; the clear crosses to the sequencer, about 104 um, on one
# buffer, since its path has over 250 ps of slack.
gate word_low_n     NAND3x1 A=\u_ahb.u_core._0430_ B=\u_ahb.u_core._0462_ C=\u_ahb.u_core._0429_ Y=eco_last_error_word_low_n
gate word_high_n    NAND2x1 A=\u_ahb.u_core._0474_ B=\u_ahb.u_core._0464_ Y=eco_last_error_word_high_n
gate select         NOR2x1 A=eco_last_error_word_low_n B=eco_last_error_word_high_n Y=eco_last_error_select
gate read_n         NAND2x1 A=eco_last_error_select B=\u_ahb.u_core._0244_ Y=eco_last_error_read_n
gate read_buffer    BUFx6f A=eco_last_error_read_n Y=eco_last_error_read_far_n at=g021
gate clear_n        NAND2x1 A=eco_last_error_select B=\u_ahb.u_core._0614_ Y=eco_last_error_clear_n
gate clear_buffer   BUFx4f A=eco_last_error_clear_n Y=eco_last_error_clear_far_n

# Load and keep terms
gate error_n        NAND2x1 A=net11042 B=_3545_ Y=eco_last_error_error_n at=g047
gate load_n         NAND3x1 A=net11042 B=_3545_ C=net6973 Y=eco_last_error_load_n at=g047
gate load           INVx3 A=eco_last_error_load_n Y=eco_last_error_load at=g047
gate change         NAND3x1 A=eco_last_error_error_n B=eco_last_error_clear_far_n C=net6973 Y=eco_last_error_change at=g046

# Register bits, D = load ? new : (change ? 0 : Q), from the new value's
# complement: an OAI22 for the first bit of a group, and an inverter, a NAND2
# and an OAI21 for the second
gate next_0         OAI22x1 A1=_3548_ A2=eco_last_error_load_n B1=eco_last_error_change B2=eco_last_error_qn_0 Y=eco_last_error_d_0 at=g046
flop bit_0          SDFHx1 D=eco_last_error_d_0 QN=eco_last_error_qn_0 at=g046
gate new_1          INVx2 A=_2917_ Y=eco_last_error_new_1 at=g046
gate take_n_1       NAND2x1 A=eco_last_error_new_1 B=eco_last_error_load Y=eco_last_error_take_n_1 at=g046
gate next_1         OAI21x1 A1=eco_last_error_change A2=eco_last_error_qn_1 B=eco_last_error_take_n_1 Y=eco_last_error_d_1 at=g046
flop bit_1          SDFHx1 D=eco_last_error_d_1 QN=eco_last_error_qn_1 at=g046
gate next_2         OAI22x1 A1=_0947_ A2=eco_last_error_load_n B1=eco_last_error_change B2=eco_last_error_qn_2 Y=eco_last_error_d_2 at=g048
flop bit_2          SDFHx1 D=eco_last_error_d_2 QN=eco_last_error_qn_2 at=g048
gate new_3          INVx2 A=_0948_ Y=eco_last_error_new_3 at=g048
gate take_n_3       NAND2x1 A=eco_last_error_new_3 B=eco_last_error_load Y=eco_last_error_take_n_3 at=g048
gate next_3         OAI21x1 A1=eco_last_error_change A2=eco_last_error_qn_3 B=eco_last_error_take_n_3 Y=eco_last_error_d_3 at=g048
flop bit_3          SDFHx1 D=eco_last_error_d_3 QN=eco_last_error_qn_3 at=g048
gate next_4         OAI22x1 A1=_0949_ A2=eco_last_error_load_n B1=eco_last_error_change B2=eco_last_error_qn_4 Y=eco_last_error_d_4 at=g056
flop bit_4          SDFHx1 D=eco_last_error_d_4 QN=eco_last_error_qn_4 at=g056
gate new_5          INVx2 A=_0950_ Y=eco_last_error_new_5 at=g056
gate take_n_5       NAND2x1 A=eco_last_error_new_5 B=eco_last_error_load Y=eco_last_error_take_n_5 at=g056
gate next_5         OAI21x1 A1=eco_last_error_change A2=eco_last_error_qn_5 B=eco_last_error_take_n_5 Y=eco_last_error_d_5 at=g056
flop bit_5          SDFHx1 D=eco_last_error_d_5 QN=eco_last_error_qn_5 at=g056
gate next_6         OAI22x1 A1=_0951_ A2=eco_last_error_load_n B1=eco_last_error_change B2=eco_last_error_qn_6 Y=eco_last_error_d_6 at=g047
flop bit_6          SDFHx1 D=eco_last_error_d_6 QN=eco_last_error_qn_6 at=g047
gate new_7          INVx2 A=_0952_ Y=eco_last_error_new_7 at=g047
gate take_n_7       NAND2x1 A=eco_last_error_new_7 B=eco_last_error_load Y=eco_last_error_take_n_7 at=g047
gate next_7         OAI21x1 A1=eco_last_error_change A2=eco_last_error_qn_7 B=eco_last_error_take_n_7 Y=eco_last_error_d_7 at=g047
flop bit_7          SDFHx1 D=eco_last_error_d_7 QN=eco_last_error_qn_7 at=g047

# Read path: a buffer at each flop drives the leg to the response register
gate far_0          BUFx6f A=eco_last_error_qn_0 Y=eco_last_error_far_qn_0 at=g046
gate far_1          BUFx4f A=eco_last_error_qn_1 Y=eco_last_error_far_qn_1 at=g046
gate far_2          BUFx6f A=eco_last_error_qn_2 Y=eco_last_error_far_qn_2 at=g048
gate far_3          BUFx4f A=eco_last_error_qn_3 Y=eco_last_error_far_qn_3 at=g048
gate far_4          BUFx6f A=eco_last_error_qn_4 Y=eco_last_error_far_qn_4 at=g056
gate far_5          BUFx4f A=eco_last_error_qn_5 Y=eco_last_error_far_qn_5 at=g056
gate far_6          BUFx6f A=eco_last_error_qn_6 Y=eco_last_error_far_qn_6 at=g047
gate far_7          BUFx4f A=eco_last_error_qn_7 Y=eco_last_error_far_qn_7 at=g047

# The term's complement, read_n or QN, is ANDed into a read value input
gate read_0         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_0 B=\u_ahb.u_core._0507_ Y=eco_last_error_value_n_0 near=\u_ahb.u_core._2896_
gate keep_0         INVx2 A=eco_last_error_value_n_0 Y=eco_last_error_term_0
rewire \u_ahb.u_core._2896_ C eco_last_error_term_0
gate read_1         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_1 B=\u_ahb.u_core._0518_ Y=eco_last_error_value_n_1 near=\u_ahb.u_core._2901_
gate keep_1         INVx2 A=eco_last_error_value_n_1 Y=eco_last_error_term_1
rewire \u_ahb.u_core._2901_ B eco_last_error_term_1
gate read_2         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_2 B=\u_ahb.u_core._0524_ Y=eco_last_error_value_n_2 near=\u_ahb.u_core._2929_
gate keep_2         INVx2 A=eco_last_error_value_n_2 Y=eco_last_error_term_2
rewire \u_ahb.u_core._2929_ E eco_last_error_term_2
gate read_3         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_3 B=\u_ahb.u_core._0525_ Y=eco_last_error_value_n_3 near=\u_ahb.u_core._2938_
gate keep_3         INVx2 A=eco_last_error_value_n_3 Y=eco_last_error_term_3
rewire \u_ahb.u_core._2938_ E eco_last_error_term_3
gate read_4         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_4 B=\u_ahb.u_core._0526_ Y=eco_last_error_value_n_4 near=\u_ahb.u_core._2947_
gate keep_4         INVx2 A=eco_last_error_value_n_4 Y=eco_last_error_term_4
rewire \u_ahb.u_core._2947_ E eco_last_error_term_4
gate read_5         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_5 B=\u_ahb.u_core._0527_ Y=eco_last_error_value_n_5 near=\u_ahb.u_core._2956_
gate keep_5         INVx2 A=eco_last_error_value_n_5 Y=eco_last_error_term_5
rewire \u_ahb.u_core._2956_ E eco_last_error_term_5
gate read_6         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_6 B=\u_ahb.u_core._0528_ Y=eco_last_error_value_n_6 near=\u_ahb.u_core._2965_
gate keep_6         INVx2 A=eco_last_error_value_n_6 Y=eco_last_error_term_6
rewire \u_ahb.u_core._2965_ E eco_last_error_term_6
gate read_7         OAI21x1 A1=eco_last_error_read_far_n A2=eco_last_error_far_qn_7 B=\u_ahb.u_core._0529_ Y=eco_last_error_value_n_7 near=\u_ahb.u_core._2974_
gate keep_7         INVx2 A=eco_last_error_value_n_7 Y=eco_last_error_term_7
rewire \u_ahb.u_core._2974_ E eco_last_error_term_7
