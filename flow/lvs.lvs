# Settings that the kit's LVS deck takes no switch for, read before the deck itself

threads(($lvs_threads || "1").to_i)

# Black boxes, compared at their pins
($lvs_black_boxes || "").split(",").each { |pattern| blank_circuit(pattern) }

# Cells without devices (the router's vias, the kit's fill cells) are flattened into their parents
# right after extraction, in both netlists. The deck's own purge would remove them as well, but
# pin by pin, searching the supply nets' pin lists once for each of some 460,000 instances, and
# that had not finished after 15 minutes. Black boxes are kept. KLayout has no public hook at this
# point, so the lambda goes into the netter's post-extraction list directly.
flatten_empty = lambda do |netlist|
  devices = {}
  netlist.each_circuit_bottom_up do |circuit|
    count = 0
    circuit.each_device { count += 1 }
    circuit.each_subcircuit { |subcircuit| count += devices[subcircuit.circuit_ref.name] || 0 }
    devices[circuit.name] = count
  end
  empty = []
  netlist.each_circuit do |circuit|
    next if circuit.dont_purge || !circuit.has_refs? || devices[circuit.name] > 0
    empty << circuit
  end
  netlist.flatten_circuits(empty)
  empty.size
end

post_extract = _netter.instance_variable_get(:@post_extract_config)
post_extract.is_a?(Array) || raise("this KLayout version keeps no post-extraction list in its netter")
post_extract << lambda do |_l2n|
  layout, schematic = _netter._ensure_two_netlists
  flattened = [flatten_empty.call(layout), flatten_empty.call(schematic)]
  log("Flattened cells without devices: #{flattened[0]} in the layout, #{flattened[1]} in the schematic")
end
