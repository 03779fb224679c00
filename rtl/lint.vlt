`verilator_config

// Waivers of the lint run, each with its reason. A waiver names the file and
// the signal, so a new unused signal still warns.

// scan chains are stitched after placement, so the RTL only declares them
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre.v" -match "*'scan_in'*"

// shared parameter lists
// Every bank and both calendars and segmenters take the same parameter list,
// so a parameter that one of them does not read is still passed.
lint_off -rule UNUSEDPARAM -file "*rtl/rre_bank.v" -match "*'BANKS'*"
lint_off -rule UNUSEDPARAM -file "*rtl/rre_calendar.v" -match "*'PORT'*"
lint_off -rule UNUSEDPARAM -file "*rtl/rre_segmenter.v" -match "*'PORT'*"

// bank-select bits of a QP number
// The crossbar delivers an event to the bank that QP bits [2:0] name, so the
// bank reads only the row bits of the QP fields.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'enq_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'nxt_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'cnp_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'ind_qp'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'sop_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'lop_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'close_data'*"

// row bits above the macro select
// At eight banks a bank has one macro of each kind, so the macro-select bits
// of the widened row are constant and the low row bits address the macro.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'ctx_row_wide'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'link_row_wide'*"

// fields of the indirect write that a context word does not hold
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'ind_wdata'*"

// carry-save helpers
// The majority word is shifted up by one, so its top bit would leave the sum,
// and the rotate helpers keep only one half of their doubled words.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'majority'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank_compress.v" -match "*'majority'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'turned'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'back'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'grant'*"

// compares and sums read for their sign or top bits only
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'read_len_up'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'x_int_exp'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'byte_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'byte_over'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'time_ahead'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'time_behind'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'time_ahead_burst'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'cut_value_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'cut_low_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'cut_high_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'raise_b'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'mean_c'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'mean_low_c'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'mean_high_c'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'over_c'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'raised'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'over_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'mean_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'mean_low_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'mean_high_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'capped_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'capped_low_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'capped_high_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'alpha_up'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'alpha_fall'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'pace_total'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_segmenter.v" -match "*'time_wait'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_segmenter.v" -match "*'floor_wait'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_segmenter.v" -match "*'floor_set'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_segmenter.v" -match "*'time_set'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_segmenter.v" -match "*'ahead'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'head_lead'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'head_beyond'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'far_rest'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'due_lead'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'due_reach'*"

// slot numbers keep the nine bits that index the wheel
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'head_slot_number'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'now_slot_number'*"

// a wheel word holds a head and a tail QP in its low 22 bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'data_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'pick_rdata'*"

// queues whose readers take only the entry at the head
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'ins_queue_entries'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_calendar.v" -match "*'due_queue_entries'*"

// registers are 32-bit words, so the two low address bits are not decoded
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_csr_bridge.v" -match "*'s_axil_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_csr_bridge.v" -match "*'s_axil_araddr'*"

// the intake reads the free FIFO's next count, not its present one
lint_off -rule PINCONNECTEMPTY -file "*rtl/rre_intake.v" -match "*'count'*"

// reserved fields of the request descriptor and the CNP
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_intake.v" -match "*'req_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_intake.v" -match "*'cnp_data'*"

// descriptor store words
// A DSC message's kind bit 0 alone tells WRITE_NEXT from READ_NEXT at the
// store, the descriptor link word holds only its 11-bit next field, and a
// stored body uses 124 of its 128 bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_desc_store.v" -match "*'dsc_kind'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_desc_store_pair.v" -match "*'link_rword'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_segmenter.v" -match "*'rsp_body'*"

// the crossbar routes an indirect access by the QP's bank bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_xbar.v" -match "*'ind_qp'*"

// the context lane has at most one INS ahead of an operation
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank.v" -match "*'ins_room_three'*"

// the word buffer's rotate helper keeps one half of its doubled words
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank_words.v" -match "*'turned'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rre_bank_words.v" -match "*'back'*"
