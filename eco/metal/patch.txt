# STATUS.TRIGGERED and ID 0x5343_5502 on the spare-cell revision, in metal
# Roles take the free spare of their kind nearest to the anchor

# slot_trigger from the qualifier's slot register to the capture control,
# 1.3 mm away, in two buffered stretches, the second down the channel
cell trigger_buffer buf_4 u_qualifier.slot_trigger$_DFF_P_
cell trigger_repeater buf_4 1769.85,354.96

# capture-side flag and its status holding bit, in the island nearest the
# capture control, 200 um west of it at the foot of the channel, clocked by a
# branch of their own from the capture control's clock net
cell kept_nor nor2_1 1790.55,77.52
cell kept_inv inv_2 1790.55,77.52
cell flag_aoi a21oi_1 1790.55,77.52
cell flag_nor nor2_1 1790.55,77.52
cell flag sdfrtp_1 1790.55,77.52
cell holding_mux mux2_1 1790.55,77.52
cell holding sdfrtp_1 1790.55,77.52
cell capture_clock_buffer buf_4 1790.55,77.52

# fabric-side copy
cell copy_mux mux2_1 1790.55,77.52
cell copy sdfrtp_1 1790.55,77.52

# read data
cell status_nand nand2_1 u_ahb_regs.ahb_hrdata\[4\]$_DFFE_PN0P_
cell bit4_mux mux2_1 u_ahb_regs.ahb_hrdata\[4\]$_DFFE_PN0P_
cell bit0_xor xor2_1 u_ahb_regs.ahb_hrdata\[0\]$_DFFE_PN0P_
cell bit1_xor xor2_1 u_ahb_regs.ahb_hrdata\[1\]$_DFFE_PN0P_

# slot_trigger, buffered for the long wire
connect trigger_buffer A u_qualifier.slot_trigger
connect trigger_buffer X metal_slot_trigger_near
connect trigger_repeater A metal_slot_trigger_near
connect trigger_repeater X metal_slot_trigger

# kept = vector_taken | vector_dropped
connect kept_nor A u_qualifier.vector_taken
connect kept_nor B u_qualifier.vector_dropped
connect kept_nor Y metal_vector_none
connect kept_inv A metal_vector_none
connect kept_inv Y metal_vector_kept

# flag next state, !sweep & (flag | slot_trigger & kept)
connect flag_aoi A1 metal_slot_trigger
connect flag_aoi A2 metal_vector_kept
connect flag_aoi B1 metal_triggered
connect flag_aoi Y metal_triggered_hold_n
connect flag_nor A u_capture_ctrl.sweep
connect flag_nor B metal_triggered_hold_n
connect flag_nor Y metal_triggered_next

# A branch beside the capture control's leaves: the island lies too far from
# any leaf for a flop's clock pin to join one
connect capture_clock_buffer A clknet_10_56__f_cap_clk
connect capture_clock_buffer X metal_capture_clock

# flag, reset from the nearest net of the capture reset tree, joining the
# chain between two window flops of lane 1 beside the island; scan enable
# and reset come from nets beside it, so that no long tree is rerouted
connect flag D metal_triggered_next
connect flag Q metal_triggered
connect flag CLK metal_capture_clock
connect flag RESET_B net13106
connect flag SCE net10738
connect flag SCD @g_lane\[1\].u_lane.u_window.entry\[32\]\[10\]$_DFFE_PP0P_/SCD

# status holding bit, loaded with transfer_load, no reset
connect holding_mux S @u_capture_ctrl.status_active$_DFFE_PP_/DE
connect holding_mux A0 metal_status_triggered
connect holding_mux A1 metal_triggered
connect holding_mux X metal_status_triggered_next
connect holding D metal_status_triggered_next
connect holding Q metal_status_triggered
connect holding CLK metal_capture_clock
connect holding RESET_B tie_hi
connect holding SCE net10738
connect holding SCD metal_triggered
connect g_lane\[1\].u_lane.u_window.entry\[32\]\[10\]$_DFFE_PP0P_ SCD metal_status_triggered

# fabric copy, loaded with transfer_done, reset by hresetn, on the leaf and
# chain of the OVERFLOW copy, after it, in the same island, 300 um west of
# the register file
connect copy_mux S _010084_
connect copy_mux A0 metal_fabric_triggered
connect copy_mux A1 metal_status_triggered
connect copy_mux X metal_fabric_triggered_next
connect copy D metal_fabric_triggered_next
connect copy Q metal_fabric_triggered
connect copy CLK @u_ahb_regs.overflow$_DFFE_PN0P_/CLK
connect copy RESET_B @u_ahb_regs.overflow$_DFFE_PN0P_/RESET_B
connect copy SCE net10738
connect copy SCD @u_ahb_regs.word_count\[6\]$_DFFE_PN0P_/SCD
connect u_ahb_regs.word_count\[6\]$_DFFE_PN0P_ SCD metal_fabric_triggered

# hrdata[4] takes the copy on a read of STATUS
connect status_nand A net8152
connect status_nand B net7661
connect status_nand Y metal_status_read_n
connect bit4_mux S metal_status_read_n
connect bit4_mux A0 metal_fabric_triggered
connect bit4_mux A1 @u_ahb_regs.ahb_hrdata\[4\]$_DFFE_PN0P_/D
connect bit4_mux X metal_read_data4
connect u_ahb_regs.ahb_hrdata\[4\]$_DFFE_PN0P_ D metal_read_data4

# hrdata[1:0] inverted on a read of ID
connect bit0_xor A @u_ahb_regs.ahb_hrdata\[0\]$_DFFE_PN0P_/D
connect bit0_xor B net26360
connect bit0_xor X metal_read_data0
connect u_ahb_regs.ahb_hrdata\[0\]$_DFFE_PN0P_ D metal_read_data0
connect bit1_xor A @u_ahb_regs.ahb_hrdata\[1\]$_DFFE_PN0P_/D
connect bit1_xor B net26360
connect bit1_xor X metal_read_data1
connect u_ahb_regs.ahb_hrdata\[1\]$_DFFE_PN0P_ D metal_read_data1
