"""Layout picture of a placed or routed database, written as PNG."""

import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def main():
    odb, png = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Write the database out as DEF
    folder = tempfile.mkdtemp(prefix="japura_picture_")
    def_path = os.path.join(folder, "layout.def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_def {def_path}\nexit\n")
    print(f"layout_picture: writing DEF from {odb}", flush=True)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)

    # Read it with the kit's LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram7_64x28.lef")]
    config.lef_files = lefs
    config.produce_cell_outlines = True

    # Draw it
    print(f"layout_picture: drawing {png}", flush=True)
    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 900, 660)
    print("layout_picture: done", flush=True)


if __name__ == "__main__":
    main()
