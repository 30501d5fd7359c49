Queue count from the first synthesis
====================================

The first synthesis of the whole RTL at the slow corner, with eight queues
per port, counted far more cells than the plan's 31,000. Each unit was then
synthesized alone with the same library and a 10 ns clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 8 queues
     - Cells, 4 queues
     - Plan
   * - ``tx_port`` (each of 8)
     - 3,062
     - 2,221
     - 1,750
   * - ``rx_port`` (each of 8)
     - 1,385
     - 1,385
     - 1,100
   * - ``cell_buffer``
     - 3,307
     - 3,307
     - 1,800 with ``gcl_reader``
   * - ``gcl_reader``
     - 4,132
     - 4,132
     -
   * - ``regs``
     - 14,768
     - 12,927
     - 2,800 with SPI and MDIO

Four queues per port save about 6,700 cells and come nearest the planned
size, so ``QUEUES_PER_PORT`` is 4 (PCP 7 and 6 share queue 3, and so on).
The register file was the largest excess. IHP has no enable flip-flop, so
every load-enabled configuration bit cost a multiplexer, and the address map
itself holds about 2,900 flops (quotas, gate list times, counters, PTP stamps,
VLAN table).

Fixes that followed, with each unit synthesized alone again:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Change
   * - ``regs``
     - 12,927
     - 7,635
     - 106 clock gates on the configuration registers
   * - ``gcl_reader``
     - 4,132
     - 3,573
     - one restart comparator shared by the eight ports

The whole chip then synthesized to 50,730 cells, 12,823 of them flops, with
all registers kept. That is 1.6 times the planned size and under the
specification's ceiling of 62,000. The remaining excess is structural (the
register map, eight ports of 64-bit time compare, and the lookup at about
6,500 cells against 2,700) and is carried as an open item.
