# Layout picture

# Render a DEF to a PNG with KLayout's Python module. OpenROAD's save_image writes no file in a
# session without a display, even under Xvfb, so the picture is drawn from the DEF instead.
proc write_picture {def png {width 1000}} {
  set code {
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file, map_file, layer_props, width = sys.argv[1:6]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = sys.argv[6:]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = map_file
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
shown = {(189, 4), (50, 4), (67, 0), (126, 0), (10, 2), (30, 2)}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layers, props)
    layers.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.bbox()
view.save_image(png_file, int(width), int(int(width) * box.height() / box.width()))
  }
  set platform $::env(PLATFORM_DIR)
  exec $::env(PYTHON_EXE) -c $code $def $png $platform/sg13g2.map $platform/sg13g2.lyp $width \
    $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) 2>@1
  layout_log "picture $png"
}
