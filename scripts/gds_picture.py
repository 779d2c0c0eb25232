# ------------------------------------------------------------------------
# gds_picture.py  Picture of a GDS with KLayout's default layer colours
# ------------------------------------------------------------------------

# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/gds_picture.py GDS PNG [--width N]

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="write a picture of a GDS")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, 0)
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 0, 0, box, False)
    print(f"gds_picture: wrote {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
