<?xml version="1.0" encoding="utf-8"?>
<klayout-macro>
 <description>Own fill on the layers that the kit's generators leave short</description>
 <category>drc</category>
 <interpreter>dsl</interpreter>
 <dsl-interpreter-name>drc-dsl-xml</dsl-interpreter-name>
 <text>
# Own fill in place of the kit's, or added to it

# Read the kit's filled copy, and write the own fill alone. On a layer in
# $replace the kit's fill is dropped, so it is not read. On a layer in $add
# the own fill goes where the kit's left room.
source($input, $top)
target($output, $top)
threads(($threads || 1).to_i)
replaced = ($replace || "").split(",")
added = ($add || "").split(",")
wanted = replaced + added
raise "fill own: no layers given" if wanted.empty?

seal_holes = input(39, 0).holes
trans = input(26, 0)

# Layer: number, space to its drawn shapes, square, small square, space between fill shapes, space to TRANS
rules = {
  "Activ" =&gt; [1, 0.42, 3.4, 1.0, 0.42, 1.0],
  "Metal1" =&gt; [8, 0.42, 2.08, 1.0, 0.42, 1.0],
  "Metal2" =&gt; [10, 0.42, 2.08, 1.0, 0.42, 1.0],
  "Metal3" =&gt; [30, 0.42, 2.08, 1.0, 0.42, 1.0],
  "Metal4" =&gt; [50, 0.42, 2.08, 1.0, 0.42, 1.0],
  "Metal5" =&gt; [67, 0.42, 2.08, 1.0, 0.42, 1.0],
  "TopMetal1" =&gt; [126, 3.05, 10.0, 5.0, 3.05, 4.9],
  "TopMetal2" =&gt; [134, 3.05, 10.0, 5.0, 3.05, 4.9]
}
unknown = wanted - rules.keys
raise "fill own: no rule for #{unknown.join(', ')}" unless unknown.empty?

wanted.each do |name|
  number, to_drawn, size, small, space, to_trans = rules[name]

  # Keep off the layer's shapes, keep-outs, slits and TRANS (MFil.c, d, TM1Fil.c, d, TM2Fil.c, d, AFil.c1, e)
  blocked = input(number, 0).sized(to_drawn) | input(number, 23) | input(number, 24) | trans.sized(to_trans)
  blocked |= input(number, 22).sized(space) if added.include?(name)
  if number == 1
    # Keep Activ fill off gates, contacts, well edges and the kit's poly bars (AFil.c, d, i, GFil.j)
    nwell, pwell_block = input(31, 0), input(46, 21)
    blocked |= (input(5, 0) | input(6, 0)).sized(1.1) | input(5, 22).sized(0.42) |
               (nwell.sized(1.0) - nwell.sized(-1.0)) | (pwell_block.sized(1.5) - pwell_block.sized(-1.5))
  else
    blocked |= input(160, 0)
  end
  room = seal_holes - blocked

  # Fill each free polygon from its own corner, so that the squares follow the
  # rows, then again on three shifted rasters for what a raster misses
  left = room
  [size, small].uniq.each do |side|
    step = side + space
    pattern = fill_pattern("#{name}_OWN_#{side}").shape(number, 22, box(0.0, 0.0, side, side))
    pattern.origin(0.0, 0.0).dim(step, step)
    left = left.fill_with_left(pattern, hstep(step), vstep(step), auto_origin)
    [[0.5, 0.0], [0.0, 0.5], [0.5, 0.5]].each do |dx, dy|
      left = left.fill_with_left(pattern, hstep(step), vstep(step), origin(dx * step, dy * step))
    end
  end
  puts "fill own: #{name} done"
end
</text>
</klayout-macro>
