# The kit's deck calls deep or flat itself, and either call ends tiling, so both are redefined here
# to set the tiles again.

kit_deck = $kit_deck || File.join(ENV["PDK_ROOT"].to_s, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
File.file?(kit_deck) || raise("no extra rules deck at #{kit_deck}")

$tile_size = ($tile_size || 500).to_f
$tile_border = ($tile_border || 30).to_f
$threads = ($threads || 6).to_i

def set_tiles(request)
  tiles($tile_size.um)
  tile_borders($tile_border.um)
  threads($threads)
  puts "tiling: #{request} mode asked by the deck, tiles #{$tile_size} um, border #{$tile_border} um, " \
       "#{$threads} threads, tiled=#{is_tiled?} deep=#{is_deep?}"
end

def deep
  set_tiles("deep")
end

def flat
  set_tiles("flat")
end

set_tiles("wrapper")
instance_eval(File.read(kit_deck), kit_deck)
puts "tiling: deck finished, tiled=#{is_tiled?} deep=#{is_deep?}"
