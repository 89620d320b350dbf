rtl/oatmeal_clock_gate.sv
rtl/oatmeal_sync.sv
rtl/oatmeal_reset_sync.sv
rtl/oatmeal_sram.sv
rtl/oatmeal_intake.sv
rtl/oatmeal_sequencer.sv
rtl/oatmeal_act_feed.sv
rtl/oatmeal_weight_feed.sv
rtl/oatmeal_pe.sv
rtl/oatmeal_array.sv
rtl/oatmeal_carry_save_adder.sv
rtl/oatmeal_requant_lane.sv
rtl/oatmeal_requant.sv
rtl/oatmeal_act_mem.sv
rtl/oatmeal_weight_mem.sv
rtl/oatmeal_pool.sv
rtl/oatmeal_apb.sv
rtl/oatmeal_counter.sv
rtl/oatmeal_regs.sv
rtl/oatmeal_vqa.sv
