UNITS := build/units
UNIT_PERIOD := 10
FLAT_CELLS := $(BUILD)/synth/cells.rpt

.PHONY: unit-cells

# units of the core and chip
RX_PORT_INDEXES := 0 1 2 3 4 5 6 7
PAD_UNITS := kowhai_pad_in kowhai_pad_out16 kowhai_pad_out4 kowhai_pad_inout4 \
  kowhai_pad_vdd kowhai_pad_vss kowhai_pad_iovdd kowhai_pad_iovss
UNIT_RUNS := $(addprefix rx_port,$(RX_PORT_INDEXES)) tx_port egress_queues fwd_lookup frer \
  cell_buffer gcl_reader regs spi_slave mdio_master kowhai_clock_inverter kowhai_clock_mux \
  tod test_clock_controller reset_sync rmii_clock_divider $(PAD_UNITS)
UNIT_REPORTS := $(foreach run,$(UNIT_RUNS),$(UNITS)/$(run)/cells.rpt)

# clock ports
unit_clocks = $(if $(filter-out undefined,$(origin clocks_$(1))),$(clocks_$(1)),clk)
clocks_spi_slave := spi_clk clk
clocks_kowhai_clock_inverter :=
clocks_kowhai_clock_mux :=
$(foreach pad,$(PAD_UNITS),$(eval clocks_$(pad) :=))

# copies in the RTL
instances = $(shell grep -c '^ *$(1) ' $(2))
RX_PORT_COPIES := $(call instances,rx_port,rtl/kowhai_core.sv)
TX_PORT_COPIES := $(call instances,tx_port,rtl/kowhai_core.sv)
DIVIDER_COPIES := $(call instances,rmii_clock_divider,rtl/kowhai_core.sv)
PAD_COPIES := $(foreach pad,$(PAD_UNITS),$(call instances,$(pad),rtl/kowhai_chip.sv))

# the receive ports differ only in PORT_INDEX, which the synthesis script
# cannot set, so each copy is read from a version of rx_port.sv that has the
# core's value as its default
$(foreach index,$(RX_PORT_INDEXES),$(eval top_rx_port$(index) := rx_port))
$(foreach index,$(RX_PORT_INDEXES),$(eval rtl_rx_port$(index) := $(filter-out rtl/rx_port.sv,$(RTL)) $(UNITS)/rx_port$(index)/rx_port.sv))

$(UNITS)/rx_port%/rx_port.sv: rtl/rx_port.sv
	@mkdir -p $(@D)
	@sed 's/^\(  parameter int PORT_INDEX = \)0$$/\1$*/' $< > $@
	@grep -q '^  parameter int PORT_INDEX = $*$$' $@ || { echo "PORT_INDEX not set in $@"; rm -f $@; exit 1; }

$(foreach index,$(RX_PORT_INDEXES),$(UNITS)/rx_port$(index)/cells.rpt): $(UNITS)/%/cells.rpt: $(UNITS)/%/rx_port.sv

# one synthesis a unit
$(UNITS)/%/cells.rpt: $(RTL) $(SYNTH_SCRIPT) tools/tools.mk units.mk
	@mkdir -p $(@D)
	@{ :; $(foreach clock,$(call unit_clocks,$*),echo 'create_clock -name $(clock) -period $(UNIT_PERIOD) [get_ports $(clock)]';) } > $(@D)/unit.sdc
	@echo "synthesis of $*"
	@$(call synthesize,$(or $(top_$*),$*),$(@D),$(@D)/unit.sdc,$(or $(rtl_$*),$(RTL))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# cells by unit against the flat count
# tx_port holds egress_queues and fwd_lookup holds frer, so those two rows are
# the whole unit less the inner one
define unit_table
{ cells[$$1] = $$2 }

function row(unit, copies, each, total) {
  printf "%-30s %6d %10d %8d\n", unit, copies, each, total
  sum += total
}

END {
  printf "%-30s %6s %10s %8s\n", "unit", "copies", "cells each", "total"
  for (port = 0; port < $(RX_PORT_COPIES); port++) {
    rx += cells["rx_port" port]
    if (cells["rx_port" port] != cells["rx_port0"]) uneven = 1
  }
  row("rx_port" (uneven ? " (mean)" : ""), $(RX_PORT_COPIES), int(rx / $(RX_PORT_COPIES) + 0.5), rx)
  transmit = cells["tx_port"] - cells["egress_queues"]
  row("tx_port without egress_queues", $(TX_PORT_COPIES), transmit, $(TX_PORT_COPIES) * transmit)
  row("egress_queues", $(TX_PORT_COPIES), cells["egress_queues"], $(TX_PORT_COPIES) * cells["egress_queues"])
  row("fwd_lookup without frer", 1, cells["fwd_lookup"] - cells["frer"], cells["fwd_lookup"] - cells["frer"])
  row("frer", 1, cells["frer"], cells["frer"])
  split("cell_buffer gcl_reader regs spi_slave mdio_master kowhai_clock_inverter kowhai_clock_mux tod test_clock_controller reset_sync", single, " ")
  for (i = 1; i in single; i++) row(single[i], 1, cells[single[i]], cells[single[i]])
  row("rmii_clock_divider", $(DIVIDER_COPIES), cells["rmii_clock_divider"], $(DIVIDER_COPIES) * cells["rmii_clock_divider"])
  split("$(PAD_UNITS)", pads, " ")
  split("$(PAD_COPIES)", pad_copies, " ")
  for (i = 1; i in pads; i++) row(pads[i], pad_copies[i], cells[pads[i]], pad_copies[i] * cells[pads[i]])
  printf "%-30s %6s %10s %8d\n", "sum of units", "", "", sum
  printf "%-30s %6s %10s %8d\n", "flat synthesis", "", "", flat
  printf "%-30s %6s %10s %8d\n", "flat less sum", "", "", flat - sum
}
endef
export unit_table

unit-cells: $(UNIT_REPORTS)
	@test "$(RX_PORT_COPIES)" = "$(words $(RX_PORT_INDEXES))" || { echo "the core holds $(RX_PORT_COPIES) receive ports, not $(words $(RX_PORT_INDEXES))"; exit 1; }
	@test -f $(FLAT_CELLS) || { echo "no flat cell count in $(FLAT_CELLS), run make synth"; exit 1; }
	@for run in $(UNIT_RUNS); do \
	  awk -v run=$$run '$$3 == "cells" { print run, $$1; found = 1; exit } END { if (!found) { print "no cell count in " FILENAME > "/dev/stderr"; exit 1 } }' $(UNITS)/$$run/cells.rpt || exit 1; \
	done > $(UNITS)/counts.txt
	@flat=$$(awk '$$3 == "cells" { print $$1; exit }' $(FLAT_CELLS)); \
	test -n "$$flat" || { echo "no cell count in $(FLAT_CELLS)"; exit 1; }; \
	awk -v flat=$$flat "$$unit_table" $(UNITS)/counts.txt | tee $(UNITS)/cells.txt
	@find $(RTL) -newer $(FLAT_CELLS) | grep -q . && echo "note: $(FLAT_CELLS) is older than the RTL" || true
