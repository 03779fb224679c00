# Libraries for the equivalence scripts, sourced by equiv.sh and eco_equiv.sh
# copy_libraries PLATFORM_DIR: copies every Vt's SS Liberty and the SRAMs into
# in/lib/ of the current folder and lists them in the array libs.
copy_libraries() {
  local platform=$1 group vt source name ram
  libs=()
  for group in SEQ INVBUF SIMPLE AO OA; do
    for vt in LVT RVT SLVT; do
      source=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
      name=$(basename "${source%.gz}")
      zcat -f "$source" > "in/lib/$name"
      libs+=("in/lib/$name")
    done
  done
  for ram in fakeram_256x128 fakeram7_256x34 fakeram7_256x32; do
    cp "$platform/lib/NLDM/$ram.lib" in/lib/
    libs+=("in/lib/$ram.lib")
  done
}
