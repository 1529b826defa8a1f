# The chip takes either grade into one floorplan, so every signal pin stands where the base
# grade's committed abstract has it.
set ::floorplan(pin_abstract) views/frozen/valbonne_rng.lef
